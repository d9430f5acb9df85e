// =============================================================================
// simulate.h  Good-machine and fault simulation of capture patterns
// =============================================================================

#pragma once

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <thread>
#include <vector>

#include "logic.h"
#include "model.h"

// Runs body(begin, end) over fixed chunks on a number of threads. Every
// index has its own result slot, so the split does not change the output.
template <class Body>
void parallelChunks(int threads, size_t count, size_t chunk, Body body)
{
  if (threads <= 1 || count <= chunk) {
    body(0, (size_t)0, count);
    return;
  }
  std::atomic<size_t> nextChunk{0};
  auto worker = [&](int thread) {
    for (;;) {
      size_t begin = nextChunk.fetch_add(chunk);
      if (begin >= count)
        return;
      body(thread, begin, std::min(count, begin + chunk));
    }
  };
  std::vector<std::thread> pool;
  for (int t = 1; t < threads; ++t)
    pool.emplace_back(worker, t);
  worker(0);
  for (std::thread& thread : pool)
    thread.join();
}

class GoodSimulator {
public:
  explicit GoodSimulator(const Model& model);

  // sources holds one word per free source, every bit known
  void setCapture(const std::vector<uint64_t>& sources);
  void evaluate();

  std::vector<Word> value;

private:
  const Model& model;
};

class FaultSimulator {
public:
  FaultSimulator(const Model& model, const std::vector<Word>& good);

  // Patterns (bits) on which the stuck-at fault reaches an observed node
  uint64_t detect(int node, int stuck, uint8_t observeMask);

private:
  const Model& model;
  const std::vector<Word>& good;
  std::vector<Word> bad;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<std::vector<int>> buckets;
  uint32_t epoch = 0;
};
