// =============================================================================
// memory.h  Memory patterns: write, read and capture of an SRAM line
// =============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <utility>
#include <vector>

#include "logic.h"
#include "model.h"
#include "podem.h"

constexpr int MEMORY_FRAMES = 3;

// One value per free source of the capture model in each frame; frames
// after the first take only the input values, their states follow
struct MemoryPattern {
  int                  memory = -1;
  std::vector<uint8_t> frame[MEMORY_FRAMES];
};

// Values of one memory's write or read ports in one frame; a read leaves
// data and mask empty
struct PortValues {
  Word              clock;
  Word              enable;
  std::vector<Word> address;
  std::vector<Word> data;
  std::vector<Word> mask;
};

template <class Get>
void writePortValues(const Memory& memory, Get get, PortValues& ports)
{
  ports.clock = get(memory.writeClock);
  ports.enable = get(memory.writeEnable);
  ports.address.clear();
  for (int node : memory.writeAddress)
    ports.address.push_back(get(node));
  ports.data.clear();
  for (int node : memory.writeData)
    ports.data.push_back(get(node));
  ports.mask.clear();
  for (int node : memory.writeMask)
    ports.mask.push_back(get(node));
}

template <class Get>
void readPortValues(const Memory& memory, Get get, PortValues& ports)
{
  ports.clock = get(memory.readClock);
  ports.enable = get(memory.readEnable);
  ports.address.clear();
  for (int node : memory.readAddress)
    ports.address.push_back(get(node));
}

// Read data in the third frame after a write in the first and a read in
// the second. The contents are unknown at the start, so only a line that
// the first frame wrote under its mask reads back known.
void readData(const PortValues& write, const PortValues& read, std::vector<Word>& data);

// Good machine of up to 64 memory patterns, frame by frame
class SequenceSimulator {
public:
  explicit SequenceSimulator(const Model& model);

  void simulate(const std::vector<const MemoryPattern*>& batch);

  std::vector<Word> value[MEMORY_FRAMES];

private:
  const Model& model;
};

// Single-fault simulation over the three frames, event-driven on the
// differences from the good machine, with the faulty machine's own
// memory contents
class SequenceFaultSimulator {
public:
  SequenceFaultSimulator(const Model& model, const SequenceSimulator& good);

  uint64_t detect(int node, int stuck);

private:
  void runFrame(int frame, int site, const Word& forced, uint64_t& detected);
  Word faulty(int frame, int node) const
  {
    return stamp[node] == epoch ? bad[node] : good.value[frame][node];
  }

  const Model& model;
  const SequenceSimulator& good;
  std::vector<Word> bad;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<std::vector<int>> buckets;
  std::vector<int> flopOfCapture;
  std::vector<int> portMemory;
  std::vector<uint8_t> isOutput;
  std::vector<std::pair<int, Word>> seeds;
  std::vector<std::pair<int, Word>> captured;
  std::vector<uint8_t> touched;
  std::vector<PortValues> writePorts;
  std::vector<PortValues> readPorts;
  std::vector<Word> data;
  uint32_t epoch = 0;
  int pending = 0;
};

// The three frames of a memory pattern in a row, for test generation.
// Frame k's flop states are frame k-1's captured values and every frame
// has inputs of its own; node n of frame k is k * model.nodes + n, and the
// flops are the first frame's. The third frame's read data of memory m
// equal the first frame's write data where its line select input (one per
// memory, after the frames' nodes) and the bit's mask are 1, and are
// unknown elsewhere. The observed points are the outputs of every frame
// and the last frame's captured states.
void memoryFrames(const Model& model, Model& frames, std::vector<int>& lineSelect);

struct MemoryCounts {
  long justified = 0;
  long failed = 0;
  long observed = 0;
  long targeted = 0;
  long targetFound = 0;
  long moreFound = 0;
};

class MemoryPatternGenerator {
public:
  MemoryPatternGenerator(const Model& model, const Model& frames, const std::vector<int>& lineSelect,
                         const Testability& testability);

  // A write of one line of the memory in the first frame and its read in
  // the second, with a test of the target fault (node and stuck value in
  // one frame) when targetNode >= 0. Returns false when the write and read
  // cannot be justified.
  bool generate(int memory, int targetNode, int targetStuck, int targetFrame, uint64_t seed, int limit,
                MemoryPattern& pattern, MemoryCounts& counts);

  // Further targets (node, stuck value and frame) that the pattern may
  // also test, tried with a small limit on top of the first test
  std::vector<std::array<int, 3>> more;

private:
  using Goals = std::vector<std::pair<int, uint8_t>>;

  void lineGoals(int memory, uint64_t& random, Goals& goals) const;
  bool justifyLine(int memory, uint64_t& random, int limit);

  const Model& model;
  const Model& unrolled;
  const std::vector<int>& lineSelect;
  TestGenerator search;
};
