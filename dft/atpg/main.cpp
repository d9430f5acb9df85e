// =============================================================================
// main.cpp  Pattern generator driver
// =============================================================================

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

#include "chaintest.h"
#include "logic.h"
#include "memory.h"
#include "model.h"
#include "podem.h"
#include "sat.h"
#include "simulate.h"

namespace {

// =============================================================================
// Options and helpers
// =============================================================================

struct Options {
  std::string model;
  std::string patterns;
  std::string faults;
  std::string log;
  uint64_t seed = 1;
  int threads = 1;
  int backtrack = 256;
  bool sat = true;
  long satConflicts = 20000;
  int memoryPatterns = 600;
};

[[noreturn]] void usage(const std::string& text)
{
  std::fprintf(stderr, "atpg: error: %s\n", text.c_str());
  std::fprintf(stderr,
               "usage: atpg --model FILE --patterns FILE --faults FILE --seed N --threads N [--memory-patterns N]"
               " [--backtrack N] [--sat-conflicts N] [--no-sat] [--log FILE]\n");
  std::exit(2);
}

Options parseOptions(int argc, char** argv)
{
  Options options;
  bool haveSeed = false, haveThreads = false;
  for (int i = 1; i < argc; ++i) {
    std::string name = argv[i];
    if (name == "--no-sat") {
      options.sat = false;
      continue;
    }
    if (i + 1 >= argc)
      usage("option " + name + " needs a value");
    std::string value = argv[++i];
    char* end = nullptr;
    if (name == "--model")
      options.model = value;
    else if (name == "--patterns")
      options.patterns = value;
    else if (name == "--faults")
      options.faults = value;
    else if (name == "--log")
      options.log = value;
    else if (name == "--seed") {
      options.seed = std::strtoull(value.c_str(), &end, 10);
      haveSeed = true;
    } else if (name == "--threads") {
      options.threads = (int)std::strtol(value.c_str(), &end, 10);
      haveThreads = true;
    } else if (name == "--backtrack")
      options.backtrack = (int)std::strtol(value.c_str(), &end, 10);
    else if (name == "--sat-conflicts")
      options.satConflicts = std::strtol(value.c_str(), &end, 10);
    else if (name == "--memory-patterns")
      options.memoryPatterns = (int)std::strtol(value.c_str(), &end, 10);
    else
      usage("unknown option " + name);
    if (end && *end)
      usage("bad number for " + name);
  }
  if (options.model.empty() || options.patterns.empty() || options.faults.empty() || !haveSeed || !haveThreads)
    usage("--model, --patterns, --faults, --seed and --threads are required");
  if (options.threads < 1 || options.threads > 64)
    usage("--threads must be 1 to 64");
  if (options.backtrack < 1)
    usage("--backtrack must be positive");
  if (options.satConflicts < 1)
    usage("--sat-conflicts must be positive");
  if (options.memoryPatterns < 0)
    usage("--memory-patterns must not be negative");
  return options;
}

uint64_t mix(uint64_t value)
{
  value += 0x9e3779b97f4a7c15ull;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
  return value ^ (value >> 31);
}

class Random {
public:
  explicit Random(uint64_t seed) : state(mix(seed)) {}
  uint64_t next()
  {
    state += 0x9e3779b97f4a7c15ull;
    return mix(state);
  }

private:
  uint64_t state;
};

double seconds(std::chrono::steady_clock::time_point since)
{
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - since).count();
}

long peakMemoryKb()
{
  std::ifstream status("/proc/self/status");
  std::string line;
  while (std::getline(status, line))
    if (line.rfind("VmHWM:", 0) == 0)
      return std::strtol(line.c_str() + 6, nullptr, 10);
  return -1;
}

// =============================================================================
// Fault classes
// =============================================================================

enum Class : uint8_t { UNDETECTED, DS, DC, TI, UU, UR, AU, AB };

const char* className[] = {"ND", "DS", "DC", "TI", "UU", "UR", "AU", "AB"};

// CLOCKED: a clock-path target that the chain test missed; it never gets
// credit from a capture and is never called redundant
enum Outcome : uint8_t { OPEN, CAPTURED, SHIFTED, REDUNDANT, UNTESTABLE, ABORTED, SKIPPED, CLOCKED };

// outsideTestMode: some fault of the target may be called redundant
struct Target {
  int node;
  int value;
  Outcome outcome;
  bool tried;
  bool outsideTestMode;
  bool alive;
};

// A pattern holds one value per free source
using Pattern = std::vector<uint8_t>;

class Engine {
public:
  Engine(const Options& options, Model& model) : options(options), model(model) {}
  int run();

private:
  void structuralClasses();
  bool mayBeRedundant(size_t fault) const;
  void collapse();
  void randomPatterns();
  void chainTest();
  void deterministicPatterns();
  void compactPatterns();
  void memoryPatterns();
  std::vector<uint64_t> detectMemoryBatch(const std::vector<const MemoryPattern*>& batch,
                                          const std::vector<int>& targetList);
  void compactMemoryPatterns();
  void writePatterns();
  void writeMemoryPatterns(std::ofstream& file);
  uint8_t finalClass(size_t fault) const;
  double currentCoverage() const;
  void writeFaults();

  std::vector<uint64_t> detectBatch(const std::vector<const Pattern*>& batch, const std::vector<int>& targetList);
  std::vector<uint64_t> packSources(const std::vector<const Pattern*>& batch) const;
  void logLine(const std::string& text);

  const Options& options;
  Model& model;
  std::vector<uint8_t> faultClass;
  std::vector<int> faultTarget;
  std::vector<Target> targets;
  std::vector<Pattern> patterns;
  std::vector<MemoryPattern> memoryList;
  std::vector<uint8_t> memoryDetected;
  std::unique_ptr<ChainTest> chain;
  std::string logText;
  int randomKept = 0;
  int lostCubes = 0;
};

void Engine::logLine(const std::string& text)
{
  std::printf("%s\n", text.c_str());
  std::fflush(stdout);
  logText += text + "\n";
}

std::vector<uint64_t> Engine::packSources(const std::vector<const Pattern*>& batch) const
{
  std::vector<uint64_t> words(model.freeSources.size(), 0);
  for (size_t j = 0; j < batch.size(); ++j)
    for (size_t s = 0; s < words.size(); ++s)
      words[s] |= (uint64_t)((*batch[j])[s] & 1) << j;
  return words;
}

// Fault simulation of up to 64 patterns; one detection mask per listed target
std::vector<uint64_t> Engine::detectBatch(const std::vector<const Pattern*>& batch, const std::vector<int>& targetList)
{
  GoodSimulator simulator(model);
  simulator.setCapture(packSources(batch));
  simulator.evaluate();
  uint64_t valid = batch.size() >= 64 ? ALL : ((1ull << batch.size()) - 1);
  std::vector<uint64_t> masks(targetList.size(), 0);
  std::vector<std::unique_ptr<FaultSimulator>> workers(options.threads);
  parallelChunks(options.threads, targetList.size(), 512, [&](int thread, size_t begin, size_t end) {
    if (!workers[thread])
      workers[thread] = std::make_unique<FaultSimulator>(model, simulator.value);
    for (size_t i = begin; i < end; ++i) {
      const Target& target = targets[targetList[i]];
      if (!target.alive)
        masks[i] = workers[thread]->detect(target.node, target.value, OBSERVE_CAPTURE) & valid;
    }
  });
  return masks;
}

// =============================================================================
// Structural classes and collapsing
// =============================================================================

void Engine::structuralClasses()
{
  // Unused: no path to an output, a flop's next or enable, or an SRAM input
  std::vector<uint8_t> used(model.nodes, 0);
  std::vector<int> stack;
  auto mark = [&](int node) {
    if (!used[node]) {
      used[node] = 1;
      stack.push_back(node);
    }
  };
  for (const OutputPort& port : model.outputs)
    mark(port.node);
  for (const Flop& flop : model.flops) {
    mark(flop.next);
    mark(flop.enable);
  }
  for (int node : model.memoryInputs)
    mark(node);
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    for (int i = model.faninStart[n]; i < model.faninStart[n + 1]; ++i)
      mark(model.fanin[i]);
  }

  // Tied: constant through CONST nodes alone
  std::vector<uint8_t> constant(model.nodes, X);
  auto get = [&](int node) { return constant[node]; };
  for (int n : model.order)
    if (!model.isSource(n))
      constant[n] = evalScalar(model.op[n], model.faninOf(n), model.faninCount(n), get);

  faultClass.assign(model.faults.size(), UNDETECTED);
  for (size_t i = 0; i < model.faults.size(); ++i) {
    const Fault& fault = model.faults[i];
    uint8_t preclass = model.preclass[i];
    if (constant[fault.node] == fault.value || preclass == PRECLASS_TI)
      faultClass[i] = TI;
    else if (!used[fault.node] || preclass == PRECLASS_UU)
      faultClass[i] = UU;
    else if (preclass == PRECLASS_UR)
      faultClass[i] = UR;
  }
}

// A fault that only shift mode or the clock can show is never redundant
bool Engine::mayBeRedundant(size_t fault) const
{
  int node = model.faults[fault].node;
  return !model.testModeFanout[node] && !model.aliveNetwork[node] && model.preclass[fault] != PRECLASS_AUSHIFT;
}

// Equivalent faults of a node with one fanout and the gate it feeds
void Engine::collapse()
{
  auto step = [&](int& node, int& value) {
    if (model.fanoutStart[node + 1] - model.fanoutStart[node] != 1 || model.observed[node])
      return false;
    int gate = model.fanout[model.fanoutStart[node]];
    switch (model.op[gate]) {
    case OP_BUF:
      break;
    case OP_NOT:
      value ^= 1;
      break;
    case OP_AND:
      if (value != 0)
        return false;
      break;
    case OP_NAND:
      if (value != 0)
        return false;
      value = 1;
      break;
    case OP_OR:
      if (value != 1)
        return false;
      break;
    case OP_NOR:
      if (value != 1)
        return false;
      value = 0;
      break;
    default:
      return false;
    }
    node = gate;
    return true;
  };

  // Clock-path faults keep targets of their own, since they never take
  // credit from a capture
  std::unordered_map<long, int> index;
  faultTarget.assign(model.faults.size(), -1);
  for (size_t i = 0; i < model.faults.size(); ++i) {
    int node = model.faults[i].node;
    int value = model.faults[i].value;
    bool alive = model.aliveNetwork[node];
    while (step(node, value)) {
    }
    long key = 4L * node + 2 * alive + value;
    auto found = index.find(key);
    int target;
    if (found == index.end()) {
      target = (int)targets.size();
      index[key] = target;
      targets.push_back({node, value, OPEN, false, false, alive});
    } else {
      target = found->second;
    }
    faultTarget[i] = target;
    if (mayBeRedundant(i))
      targets[target].outsideTestMode = true;
  }

  // A target whose every fault is tied or unused needs no work
  std::vector<uint8_t> needed(targets.size(), 0);
  for (size_t i = 0; i < model.faults.size(); ++i)
    if (faultClass[i] == UNDETECTED)
      needed[faultTarget[i]] = 1;
  for (size_t t = 0; t < targets.size(); ++t)
    if (!needed[t])
      targets[t].outcome = SKIPPED;
}

// =============================================================================
// Random patterns
// =============================================================================

void Engine::randomPatterns()
{
  Random random(options.seed);
  const size_t sources = model.freeSources.size();
  size_t total = 0;
  for (const Target& target : targets)
    total += target.outcome == OPEN;
  const size_t threshold = std::max<size_t>(16, total / 1000);
  int batches = 0;

  for (; batches < 64; ++batches) {
    std::vector<Pattern> batch(64, Pattern(sources));
    for (size_t s = 0; s < sources; ++s) {
      uint64_t bits = random.next();
      for (int j = 0; j < 64; ++j)
        batch[j][s] = (bits >> j) & 1;
    }
    std::vector<const Pattern*> pointers;
    for (const Pattern& pattern : batch)
      pointers.push_back(&pattern);

    std::vector<int> open;
    for (size_t t = 0; t < targets.size(); ++t)
      if (targets[t].outcome == OPEN)
        open.push_back((int)t);
    if (open.empty())
      break;
    std::vector<uint64_t> masks = detectBatch(pointers, open);

    std::vector<int> credit(64, 0);
    size_t found = 0;
    for (size_t i = 0; i < open.size(); ++i)
      if (masks[i]) {
        targets[open[i]].outcome = CAPTURED;
        ++credit[__builtin_ctzll(masks[i])];
        ++found;
      }
    for (int j = 0; j < 64; ++j)
      if (credit[j])
        patterns.push_back(batch[j]);
    if (found < threshold) {
      ++batches;
      break;
    }
  }
  randomKept = (int)patterns.size();
}

// =============================================================================
// Chain test
// =============================================================================

void Engine::chainTest()
{
  chain = std::make_unique<ChainTest>(model);
  chain->simulateGood();
  std::vector<int> open;
  std::vector<Fault> faults;
  for (size_t t = 0; t < targets.size(); ++t)
    if (targets[t].outcome == OPEN) {
      open.push_back((int)t);
      faults.push_back({targets[t].node, targets[t].value});
    }
  std::vector<uint8_t> detected;
  chain->simulateFaults(faults, detected, options.threads);
  for (size_t i = 0; i < open.size(); ++i)
    if (detected[i])
      targets[open[i]].outcome = SHIFTED;
    else if (targets[open[i]].alive)
      targets[open[i]].outcome = CLOCKED;
}


// =============================================================================
// Deterministic patterns
// =============================================================================

void Engine::deterministicPatterns()
{
  const Testability testability = computeTestability(model);
  const int threads = options.threads;
  const size_t sources = model.freeSources.size();
  const size_t perThread = (64 + threads - 1) / threads;
  const int secondaryLimit = std::min(options.backtrack, 16);
  std::vector<std::unique_ptr<TestGenerator>> generators;
  for (int t = 0; t < threads; ++t)
    generators.push_back(std::make_unique<TestGenerator>(model, testability));
  std::vector<uint32_t> covered(targets.size(), 0);

  for (uint32_t batch = 1;; ++batch) {
    std::vector<int> candidates;
    for (size_t t = 0; t < targets.size(); ++t)
      if (targets[t].outcome == OPEN && !targets[t].tried)
        candidates.push_back((int)t);
    if (candidates.empty())
      break;

    // Every thread owns the candidates k = thread (mod threads)
    std::vector<std::vector<Pattern>> made(threads);
    auto work = [&](int thread) {
      TestGenerator& generator = *generators[thread];
      Random random(mix(options.seed) ^ mix(((uint64_t)batch << 8) + thread));
      for (size_t k = thread; k < candidates.size() && made[thread].size() < perThread; k += threads) {
        int id = candidates[k];
        Target& target = targets[id];
        if (covered[id] == batch)
          continue;
        target.tried = true;
        generator.reset();
        Search result = generator.generate(target.node, target.value, options.backtrack, false);
        if (result == Search::Aborted) {
          target.outcome = ABORTED;
          continue;
        }
        if (result == Search::Untestable) {
          if (!target.outsideTestMode) {
            target.outcome = UNTESTABLE;
            continue;
          }
          Search memory = generator.generate(target.node, target.value, options.backtrack, true);
          generator.reset();
          if (memory == Search::Untestable)
            target.outcome = REDUNDANT;
          else
            target.outcome = memory == Search::Aborted ? ABORTED : UNTESTABLE;
          continue;
        }
        covered[id] = batch;

        // Dynamic compaction on the same cube
        int attempts = 0, failures = 0;
        for (size_t j = k + threads; j < candidates.size() && attempts < 64 && failures < 16; j += threads) {
          int other = candidates[j];
          const Target& next = targets[other];
          if (covered[other] == batch || generator.goodValue(next.node) == next.value)
            continue;
          ++attempts;
          if (generator.generate(next.node, next.value, secondaryLimit, false) == Search::Detected) {
            covered[other] = batch;
            failures = 0;
          } else {
            ++failures;
          }
        }

        // Random fill
        Pattern pattern(sources);
        uint64_t bits = 0;
        for (size_t s = 0; s < sources; ++s) {
          if (s % 64 == 0)
            bits = random.next();
          uint8_t value = generator.goodValue(model.freeSources[s]);
          pattern[s] = value == X ? (uint8_t)((bits >> (s % 64)) & 1) : value;
        }
        made[thread].push_back(std::move(pattern));
      }
      generator.reset();
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t)
      pool.emplace_back(work, t);
    work(0);
    for (std::thread& thread : pool)
      thread.join();

    // Fault simulation of the batch against every target still open
    std::vector<Pattern> batchPatterns;
    for (int t = 0; t < threads; ++t)
      for (Pattern& pattern : made[t])
        batchPatterns.push_back(std::move(pattern));
    if (batchPatterns.empty())
      continue;
    std::vector<const Pattern*> pointers;
    for (const Pattern& pattern : batchPatterns)
      pointers.push_back(&pattern);
    std::vector<int> open;
    for (size_t t = 0; t < targets.size(); ++t)
      if (targets[t].outcome == OPEN || targets[t].outcome == ABORTED)
        open.push_back((int)t);
    std::vector<uint64_t> masks = detectBatch(pointers, open);
    std::vector<int> credit(64, 0);
    for (size_t i = 0; i < open.size(); ++i)
      if (masks[i]) {
        targets[open[i]].outcome = CAPTURED;
        ++credit[__builtin_ctzll(masks[i])];
      }
    for (size_t j = 0; j < batchPatterns.size(); ++j)
      if (credit[j])
        patterns.push_back(std::move(batchPatterns[j]));
  }

  // A cube that the fault simulation did not confirm leaves its fault aborted
  for (Target& target : targets)
    if (target.outcome == OPEN) {
      target.outcome = ABORTED;
      ++lostCubes;
    }
}

// =============================================================================
// Reverse-order compaction
// =============================================================================

void Engine::compactPatterns()
{
  std::vector<int> alive;
  for (size_t t = 0; t < targets.size(); ++t)
    if (targets[t].outcome == CAPTURED)
      alive.push_back((int)t);
  std::vector<uint8_t> keep(patterns.size(), 0);
  for (size_t end = patterns.size(); end > 0 && !alive.empty();) {
    size_t begin = end >= 64 ? end - 64 : 0;
    std::vector<const Pattern*> batch;
    for (size_t p = end; p > begin; --p)
      batch.push_back(&patterns[p - 1]);
    std::vector<uint64_t> masks = detectBatch(batch, alive);
    std::vector<int> still;
    for (size_t i = 0; i < alive.size(); ++i) {
      if (masks[i])
        keep[end - 1 - __builtin_ctzll(masks[i])] = 1;
      else
        still.push_back(alive[i]);
    }
    alive.swap(still);
    end = begin;
  }
  for (int id : alive) {
    targets[id].outcome = ABORTED;
    ++lostCubes;
  }
  std::vector<Pattern> kept;
  for (size_t p = 0; p < patterns.size(); ++p)
    if (keep[p])
      kept.push_back(std::move(patterns[p]));
  patterns.swap(kept);
}

// =============================================================================
// Memory patterns
// =============================================================================

void Engine::memoryPatterns()
{
  char line[256];
  memoryDetected.assign(targets.size(), 0);
  if (model.memories.empty() || options.memoryPatterns == 0) {
    logLine("memory patterns: none");
    return;
  }
  const double before = currentCoverage();
  const int memories = (int)model.memories.size();
  const int threads = options.threads;

  Model frames;
  std::vector<int> lineSelect;
  memoryFrames(model, frames, lineSelect);
  const Testability testability = computeTestability(frames);
  std::vector<std::unique_ptr<MemoryPatternGenerator>> generators(threads);

  // Regions: the fanout of each memory's read data, where a test goes in
  // the last frame, and the fanin of its write data, where it goes in the
  // first; one bit per memory
  std::vector<uint64_t> readRegion(model.nodes, 0), writeRegion(model.nodes, 0);
  for (int m = 0; m < memories && m < 64; ++m) {
    const Memory& memory = model.memories[m];
    for (int forward = 0; forward < 2; ++forward) {
      std::vector<uint64_t>& region = forward ? readRegion : writeRegion;
      std::vector<int> stack = forward ? memory.readData : memory.writeData;
      for (int node : stack)
        region[node] |= 1ull << m;
      while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        const std::vector<int>& next = forward ? model.fanout : model.fanin;
        const std::vector<int>& start = forward ? model.fanoutStart : model.faninStart;
        for (int i = start[n]; i < start[n + 1]; ++i)
          if (!(region[next[i]] & (1ull << m))) {
            region[next[i]] |= 1ull << m;
            stack.push_back(next[i]);
          }
      }
    }
  }
  auto isOpen = [&](const Target& target) {
    return !target.alive && (target.outcome == UNTESTABLE || target.outcome == ABORTED || target.outcome == OPEN);
  };
  std::vector<std::vector<int>> steer(memories);
  for (size_t t = 0; t < targets.size(); ++t)
    if (isOpen(targets[t]))
      for (int m = 0; m < memories && m < 64; ++m)
        if ((readRegion[targets[t].node] | writeRegion[targets[t].node]) & (1ull << m))
          steer[m].push_back((int)t);
  std::vector<size_t> cursor(memories, 0);
  std::vector<uint8_t> wrapped(memories, 0);

  // Rounds of 64 patterns, three of four aimed at an open target of the
  // memory's region, until four rounds in a row detect fewer than 32
  // targets. The yield comes in bursts, so one poor round does not stop it.
  int generated = 0, failed = 0, kept = 0;
  size_t found = 0;
  std::vector<size_t> yield;
  MemoryCounts totals;
  auto poor = [&]() {
    size_t recent = 0;
    for (size_t k = yield.size() >= 4 ? yield.size() - 4 : 0; k < yield.size(); ++k)
      recent += yield[k];
    return yield.size() >= 4 && recent < 32;
  };
  for (int round = 0; kept < options.memoryPatterns && !poor(); ++round) {
    std::vector<std::pair<int, int>> specs(64, {0, -1});
    for (int i = 0; i < 64; ++i) {
      int m = (round * 64 + i) % memories;
      specs[i].first = m;
      if (i % 4 == 3)
        continue;
      // Two passes over the region, the second with other lines and fill
      std::vector<int>& list = steer[m];
      for (int pass = 0; pass < 2 && specs[i].second < 0; ++pass) {
        while (cursor[m] < list.size() && !isOpen(targets[list[cursor[m]]]))
          ++cursor[m];
        if (cursor[m] < list.size())
          specs[i].second = list[cursor[m]++];
        else if (!wrapped[m]) {
          wrapped[m] = 1;
          cursor[m] = 0;
        }
      }
    }

    // Further targets of each pattern: the open ones of its memory's region
    // after those that this round aims at
    auto frameOf = [&](int node, int m) { return (readRegion[node] >> m & 1) ? MEMORY_FRAMES - 1 : 0; };
    std::vector<std::vector<std::array<int, 3>>> more(64);
    std::vector<size_t> next(cursor);
    for (int i = 0; i < 64; ++i) {
      int m = specs[i].first;
      const std::vector<int>& list = steer[m];
      for (size_t k = next[m]; k < list.size() && more[i].size() < 32; ++k) {
        next[m] = k + 1;
        const Target& target = targets[list[k]];
        if (isOpen(target))
          more[i].push_back({target.node, target.value, frameOf(target.node, m)});
      }
    }
    std::vector<MemoryPattern> made(64);
    std::vector<uint8_t> madeOk(64, 0);
    std::vector<MemoryCounts> counts(threads);
    parallelChunks(threads, 64, 1, [&](int thread, size_t begin, size_t end) {
      if (!generators[thread])
        generators[thread] = std::make_unique<MemoryPatternGenerator>(model, frames, lineSelect, testability);
      for (size_t i = begin; i < end; ++i) {
        int target = specs[i].second;
        int node = target >= 0 ? targets[target].node : -1;
        int value = target >= 0 ? targets[target].value : 0;
        int frame = node >= 0 ? frameOf(node, specs[i].first) : 0;
        uint64_t seed = mix(options.seed) ^ mix(0x6d656d0000ull + (uint64_t)round * 64 + i);
        generators[thread]->more = more[i];
        madeOk[i] = generators[thread]->generate(specs[i].first, node, value, frame, seed, options.backtrack,
                                                 made[i], counts[thread]);
      }
    });
    for (const MemoryCounts& count : counts) {
      totals.justified += count.justified;
      totals.failed += count.failed;
      totals.observed += count.observed;
      totals.targeted += count.targeted;
      totals.targetFound += count.targetFound;
      totals.moreFound += count.moreFound;
    }
    std::vector<const MemoryPattern*> batch;
    for (int i = 0; i < 64; ++i)
      if (madeOk[i])
        batch.push_back(&made[i]);
      else
        ++failed;
    generated += (int)batch.size();
    if (batch.empty()) {
      yield.push_back(0);
      continue;
    }

    // Fault simulation against every target not yet detected
    std::vector<int> open;
    for (size_t t = 0; t < targets.size(); ++t)
      if (isOpen(targets[t]))
        open.push_back((int)t);
    std::vector<uint64_t> masks = detectMemoryBatch(batch, open);

    // Patterns in order, each kept for the targets that it detects first
    size_t roundFound = 0;
    std::vector<uint8_t> credited(open.size(), 0);
    for (size_t j = 0; j < batch.size() && kept < options.memoryPatterns; ++j) {
      size_t fresh = 0;
      for (size_t i = 0; i < open.size(); ++i)
        if (!credited[i] && ((masks[i] >> j) & 1)) {
          credited[i] = 1;
          ++fresh;
        }
      if (!fresh)
        continue;
      memoryList.push_back(*batch[j]);
      ++kept;
      roundFound += fresh;
    }
    for (size_t i = 0; i < open.size(); ++i)
      if (credited[i]) {
        targets[open[i]].outcome = CAPTURED;
        memoryDetected[open[i]] = 1;
      }
    found += roundFound;
    yield.push_back(roundFound);
    std::snprintf(line, sizeof line, "  memory round %d: %zu patterns, %zu targets detected, %d kept in all", round,
                  batch.size(), roundFound, kept);
    logLine(line);
  }

  const size_t beforeCompaction = memoryList.size();
  compactMemoryPatterns();
  kept = (int)memoryList.size();

  // Summary, by unit
  std::snprintf(line, sizeof line,
                "memory patterns generated %d, kept %zu, after compaction %d, not justified %d; aimed at a target %ld,"
                " test found %ld; read data seen %ld; further tests %ld",
                generated, beforeCompaction, kept, failed, totals.targeted, totals.targetFound, totals.observed, totals.moreFound);
  logLine(line);
  std::vector<size_t> byUnit(model.units.size(), 0);
  size_t faults = 0;
  for (size_t i = 0; i < model.faults.size(); ++i)
    if (faultClass[i] == UNDETECTED && memoryDetected[faultTarget[i]]) {
      ++faults;
      if (model.faultUnit[i] >= 0)
        ++byUnit[model.faultUnit[i]];
    }
  std::snprintf(line, sizeof line, "memory patterns detect %zu faults (%zu targets)", faults, found);
  logLine(line);
  for (size_t u = 0; u < model.units.size(); ++u)
    if (byUnit[u]) {
      std::snprintf(line, sizeof line, "  %-16s %8zu", model.units[u].c_str(), byUnit[u]);
      logLine(line);
    }
  std::snprintf(line, sizeof line, "test coverage before memory patterns %.3f %%, after %.3f %%", before,
                currentCoverage());
  logLine(line);
}

// Fault simulation of up to 64 memory patterns; one detection mask per
// listed target
std::vector<uint64_t> Engine::detectMemoryBatch(const std::vector<const MemoryPattern*>& batch,
                                                const std::vector<int>& targetList)
{
  SequenceSimulator good(model);
  good.simulate(batch);
  const uint64_t valid = batch.size() >= 64 ? ALL : ((1ull << batch.size()) - 1);
  std::vector<uint64_t> masks(targetList.size(), 0);
  std::vector<std::unique_ptr<SequenceFaultSimulator>> workers(options.threads);
  parallelChunks(options.threads, targetList.size(), 256, [&](int thread, size_t begin, size_t end) {
    if (!workers[thread])
      workers[thread] = std::make_unique<SequenceFaultSimulator>(model, good);
    for (size_t i = begin; i < end; ++i) {
      const Target& target = targets[targetList[i]];
      if (!target.alive)
        masks[i] = workers[thread]->detect(target.node, target.value) & valid;
    }
  });
  return masks;
}

// Reverse-order compaction: a later pattern often detects what an earlier
// one was kept for
void Engine::compactMemoryPatterns()
{
  std::vector<int> alive;
  for (size_t t = 0; t < targets.size(); ++t)
    if (memoryDetected[t])
      alive.push_back((int)t);
  std::vector<uint8_t> keep(memoryList.size(), 0);
  for (size_t end = memoryList.size(); end > 0 && !alive.empty();) {
    size_t begin = end >= 64 ? end - 64 : 0;
    std::vector<const MemoryPattern*> batch;
    for (size_t p = end; p > begin; --p)
      batch.push_back(&memoryList[p - 1]);
    std::vector<uint64_t> masks = detectMemoryBatch(batch, alive);
    std::vector<int> still;
    for (size_t i = 0; i < alive.size(); ++i) {
      if (masks[i])
        keep[end - 1 - __builtin_ctzll(masks[i])] = 1;
      else
        still.push_back(alive[i]);
    }
    alive.swap(still);
    end = begin;
  }
  for (int id : alive) {
    targets[id].outcome = ABORTED;
    memoryDetected[id] = 0;
    ++lostCubes;
  }
  std::vector<MemoryPattern> kept;
  for (size_t p = 0; p < memoryList.size(); ++p)
    if (keep[p])
      kept.push_back(std::move(memoryList[p]));
  memoryList.swap(kept);
}

void Engine::writeMemoryPatterns(std::ofstream& file)
{
  const size_t flops = model.flops.size();
  auto level = [](const Word& word, int bit) {
    if ((word.one >> bit) & 1)
      return '1';
    if ((word.zero >> bit) & 1)
      return '0';
    return 'X';
  };
  SequenceSimulator simulator(model);
  std::string text;
  for (size_t begin = 0; begin < memoryList.size(); begin += 64) {
    size_t end = std::min(memoryList.size(), begin + 64);
    std::vector<const MemoryPattern*> batch;
    for (size_t p = begin; p < end; ++p)
      batch.push_back(&memoryList[p]);
    simulator.simulate(batch);
    for (size_t p = begin; p < end; ++p) {
      int bit = (int)(p - begin);
      const MemoryPattern& pattern = memoryList[p];
      text = "pattern " + std::to_string(patterns.size() + p + 1) + " captures " + std::to_string(MEMORY_FRAMES) +
             "\nload ";
      for (size_t f = 0; f < flops; ++f)
        text += (char)('0' + pattern.frame[0][model.freeIndex[model.flops[f].state]]);
      for (int frame = 0; frame < MEMORY_FRAMES; ++frame) {
        text += "\nforce ";
        for (const InputPort& port : model.inputs) {
          if (port.role == ROLE_SCAN_ENABLE)
            text += '0';
          else if (port.role == ROLE_CLOCK)
            text += '1';
          else
            text += (char)('0' + pattern.frame[frame][model.freeIndex[port.node]]);
        }
        text += "\nmeasure ";
        for (const OutputPort& port : model.outputs)
          text += level(simulator.value[frame][port.node], bit);
      }
      text += "\ncapture ";
      for (size_t f = 0; f < flops; ++f)
        text += level(simulator.value[MEMORY_FRAMES - 1][model.flops[f].capture], bit);
      text += "\n";
      file << text;
    }
  }
}

// =============================================================================
// Output files
// =============================================================================

void Engine::writePatterns()
{
  std::ofstream file(options.patterns);
  if (!file)
    usage("cannot write " + options.patterns);
  const size_t flops = model.flops.size();
  file << "patterns " << model.design << " inputs " << model.inputs.size() << " outputs " << model.outputs.size()
       << " flops " << flops << " chains " << model.chains.size() << "\n";
  file << "chaintest " << chain->loopLength << "\n";
  for (size_t c = 0; c < model.chains.size(); ++c)
    file << "unload1 " << model.chains[c].index << " " << chain->unload1[c] << "\n";
  for (size_t c = 0; c < model.chains.size(); ++c)
    file << "unload2 " << model.chains[c].index << " " << chain->unload2[c] << "\n";

  GoodSimulator simulator(model);
  auto level = [](const Word& word, int bit) {
    if ((word.one >> bit) & 1)
      return '1';
    if ((word.zero >> bit) & 1)
      return '0';
    return 'X';
  };
  std::string text;
  for (size_t begin = 0; begin < patterns.size(); begin += 64) {
    size_t end = std::min(patterns.size(), begin + 64);
    std::vector<const Pattern*> batch;
    for (size_t p = begin; p < end; ++p)
      batch.push_back(&patterns[p]);
    simulator.setCapture(packSources(batch));
    simulator.evaluate();
    for (size_t p = begin; p < end; ++p) {
      int bit = (int)(p - begin);
      const Pattern& pattern = patterns[p];
      text = "pattern " + std::to_string(p + 1) + "\nload ";
      for (size_t f = 0; f < flops; ++f)
        text += (char)('0' + pattern[model.freeIndex[model.flops[f].state]]);
      text += "\nforce ";
      for (const InputPort& port : model.inputs) {
        if (port.role == ROLE_SCAN_ENABLE)
          text += '0';
        else if (port.role == ROLE_CLOCK)
          text += '1';
        else
          text += (char)('0' + pattern[model.freeIndex[port.node]]);
      }
      text += "\nmeasure ";
      for (const OutputPort& port : model.outputs)
        text += level(simulator.value[port.node], bit);
      text += "\ncapture ";
      for (size_t f = 0; f < flops; ++f)
        text += level(simulator.value[model.flops[f].capture], bit);
      text += "\n";
      file << text;
    }
  }
  writeMemoryPatterns(file);
  file << "end\n";
  if (!file.good())
    usage("write error on " + options.patterns);
}

uint8_t Engine::finalClass(size_t fault) const
{
  if (faultClass[fault] != UNDETECTED)
    return faultClass[fault];
  switch (targets[faultTarget[fault]].outcome) {
  case CAPTURED:
    return DS;
  case SHIFTED:
    return DC;
  case REDUNDANT:
    return mayBeRedundant(fault) ? UR : AU;
  case CLOCKED:
  case UNTESTABLE:
    return AU;
  default:
    return AB;
  }
}

double Engine::currentCoverage() const
{
  size_t count[8] = {0};
  for (size_t i = 0; i < model.faults.size(); ++i)
    ++count[finalClass(i)];
  size_t testable = model.faults.size() - count[TI] - count[UU] - count[UR];
  return testable ? 100.0 * (count[DS] + count[DC]) / testable : 100.0;
}

void Engine::writeFaults()
{
  // Classes by fault
  size_t count[8] = {0};
  for (size_t i = 0; i < model.faults.size(); ++i) {
    faultClass[i] = finalClass(i);
    ++count[faultClass[i]];
    if (faultClass[i] == DS && model.aliveNetwork[model.faults[i].node]) {
      std::fprintf(stderr, "atpg: error: clock-path fault %zu detected by a capture\n", i);
      std::exit(3);
    }
  }

  size_t all = model.faults.size();
  size_t detected = count[DS] + count[DC];
  size_t testable = all - count[TI] - count[UU] - count[UR];
  double testCoverage = testable ? 100.0 * detected / testable : 100.0;
  double faultCoverage = all ? 100.0 * detected / all : 100.0;

  std::ofstream file(options.faults);
  if (!file)
    usage("cannot write " + options.faults);
  std::string text;
  for (size_t i = 0; i < all; ++i) {
    text = "fault " + std::to_string(i) + " " + className[faultClass[i]] + "\n";
    file << text;
  }
  std::ostringstream summary;
  summary << "# design " << model.design << "\n";
  summary << "# faults " << all << "\n";
  summary << "# collapsed " << targets.size() << "\n";
  for (int c = DS; c <= AB; ++c)
    summary << "# class " << className[c] << " " << count[c] << "\n";
  summary << "# patterns " << patterns.size() << "\n";
  char line[128];
  std::snprintf(line, sizeof line, "# test_coverage %.3f\n# fault_coverage %.3f\n", testCoverage, faultCoverage);
  summary << line;
  file << summary.str();
  if (!file.good())
    usage("write error on " + options.faults);

  std::snprintf(line, sizeof line, "faults %zu, collapsed %zu", all, targets.size());
  logLine(line);
  for (int c = DS; c <= AB; ++c) {
    std::snprintf(line, sizeof line, "  %-2s %8zu", className[c], count[c]);
    logLine(line);
  }
  std::snprintf(line, sizeof line, "test coverage %.3f %%, fault coverage %.3f %%", testCoverage, faultCoverage);
  logLine(line);
}

// =============================================================================
// Run
// =============================================================================

int Engine::run()
{
  char line[256];
  auto start = std::chrono::steady_clock::now();
  auto phase = start;
  auto done = [&](const char* name) {
    std::snprintf(line, sizeof line, "phase %-14s %8.2f s", name, seconds(phase));
    logLine(line);
    phase = std::chrono::steady_clock::now();
  };

  std::snprintf(line, sizeof line, "design %s: %d nodes, %zu flops, %zu chains, %zu inputs, %zu outputs, %zu faults",
                model.design.c_str(), model.modelNodes, model.flops.size(), model.chains.size(),
                model.inputs.size(), model.outputs.size(), model.faults.size());
  logLine(line);
  std::snprintf(line, sizeof line, "seed %llu, threads %d, backtrack limit %d", (unsigned long long)options.seed,
                options.threads, options.backtrack);
  logLine(line);

  structuralClasses();
  collapse();
  done("structure");

  auto openCount = [&]() {
    size_t open = 0;
    for (const Target& target : targets)
      open += target.outcome == OPEN;
    return open;
  };
  randomPatterns();
  std::snprintf(line, sizeof line, "random patterns kept %d, targets open %zu", randomKept, openCount());
  logLine(line);
  done("random");

  chainTest();
  std::snprintf(line, sizeof line, "chain test loop %d, targets open %zu", chain->loopLength, openCount());
  logLine(line);
  done("chain test");

  deterministicPatterns();
  std::snprintf(line, sizeof line, "patterns after test generation %zu", patterns.size());
  logLine(line);
  done("generation");

  // SAT search
  if (options.sat) {
    // Aborted targets first, then the ones that the search called untestable
    std::vector<int> hard;
    for (int pass = 0; pass < 2; ++pass)
      for (size_t t = 0; t < targets.size(); ++t) {
        Outcome outcome = targets[t].outcome;
        if (targets[t].alive)
          continue;
        if (pass == 0 ? outcome == ABORTED : (outcome == UNTESTABLE || outcome == REDUNDANT))
          hard.push_back((int)t);
      }

    const size_t round = 1024;
    const size_t sources = model.freeSources.size();
    std::vector<std::unique_ptr<SatGenerator>> solvers(options.threads);
    size_t searched = 0, tests = 0, confirmed = 0, redundant = 0, untestable = 0, aborted = 0;
    size_t before[2][3] = {{0, 0, 0}, {0, 0, 0}};
    long conflicts = 0;
    int mismatches = 0;
    for (size_t first = 0; first < hard.size(); first += round) {
      const size_t count = std::min(hard.size(), first + round) - first;
      std::vector<SatResult> results(count);
      std::vector<long> spent(count, 0);
      parallelChunks(options.threads, count, 8, [&](int thread, size_t begin, size_t end) {
        if (!solvers[thread])
          solvers[thread] = std::make_unique<SatGenerator>(model);
        SatGenerator& sat = *solvers[thread];
        for (size_t i = begin; i < end; ++i) {
          const Target& target = targets[hard[first + i]];
          if (target.outcome == CAPTURED)
            continue;
          SatResult& result = results[i];
          result.searched = true;
          result.normal = sat.generate(target.node, target.value, false, options.satConflicts);
          spent[i] = sat.conflicts;
          if (result.normal == Search::Detected)
            result.cube = sat.cube();
          if (result.normal == Search::Untestable && target.outsideTestMode) {
            result.memory = sat.generate(target.node, target.value, true, options.satConflicts);
            spent[i] += sat.conflicts;
          }
        }
      });

      // Classes from the search; a test waits for the fault simulation
      std::vector<size_t> found;
      for (size_t i = 0; i < count; ++i) {
        const SatResult& result = results[i];
        if (!result.searched)
          continue;
        Target& target = targets[hard[first + i]];
        bool proved = target.outcome == UNTESTABLE || target.outcome == REDUNDANT;
        ++searched;
        ++before[proved][(int)result.normal];
        conflicts += spent[i];
        if (result.normal == Search::Detected) {
          ++tests;
          target.outcome = ABORTED;
          found.push_back(i);
        } else if (result.normal == Search::Untestable) {
          bool free = target.outsideTestMode && result.memory == Search::Untestable;
          target.outcome = free ? REDUNDANT : UNTESTABLE;
          ++(free ? redundant : untestable);
        } else {
          target.outcome = proved ? UNTESTABLE : ABORTED;
          ++aborted;
        }
      }

      // Compatible cubes share a pattern; the rest is a random fill
      std::vector<Pattern> cubes;
      for (size_t i : found) {
        const auto& cube = results[i].cube;
        size_t into = cubes.size();
        for (size_t p = cubes.size() > 64 ? cubes.size() - 64 : 0; p < cubes.size() && into == cubes.size(); ++p) {
          bool fits = true;
          for (const auto& [node, value] : cube) {
            uint8_t present = cubes[p][model.freeIndex[node]];
            if (present != X && present != value) {
              fits = false;
              break;
            }
          }
          if (fits)
            into = p;
        }
        if (into == cubes.size())
          cubes.emplace_back(sources, X);
        for (const auto& [node, value] : cube)
          cubes[into][model.freeIndex[node]] = value;
      }
      Random random(mix(options.seed) ^ mix(0x5a7000ull + first));
      for (Pattern& pattern : cubes) {
        uint64_t bits = 0;
        for (size_t s = 0; s < sources; ++s) {
          if (s % 64 == 0)
            bits = random.next();
          if (pattern[s] == X)
            pattern[s] = (uint8_t)((bits >> (s % 64)) & 1);
        }
      }

      // Fault simulation against every target not yet detected
      for (size_t begin = 0; begin < cubes.size(); begin += 64) {
        size_t end = std::min(cubes.size(), begin + 64);
        std::vector<const Pattern*> pointers;
        for (size_t p = begin; p < end; ++p)
          pointers.push_back(&cubes[p]);
        std::vector<int> open;
        for (size_t t = 0; t < targets.size(); ++t) {
          Outcome outcome = targets[t].outcome;
          if (outcome == ABORTED || outcome == UNTESTABLE || outcome == REDUNDANT)
            open.push_back((int)t);
        }
        std::vector<uint64_t> masks = detectBatch(pointers, open);
        std::vector<int> credit(64, 0);
        for (size_t i = 0; i < open.size(); ++i)
          if (masks[i]) {
            targets[open[i]].outcome = CAPTURED;
            ++credit[__builtin_ctzll(masks[i])];
          }
        for (size_t p = begin; p < end; ++p)
          if (credit[p - begin])
            patterns.push_back(std::move(cubes[p]));
      }
      for (size_t i : found)
        confirmed += targets[hard[first + i]].outcome == CAPTURED;
    }
    for (const auto& sat : solvers)
      if (sat)
        mismatches += sat->mismatches;

    std::snprintf(line, sizeof line, "sat search %zu targets: tests %zu (confirmed %zu), redundant %zu, untestable %zu,"
                  " aborted %zu, conflicts %ld", searched, tests, confirmed, redundant, untestable, aborted, conflicts);
    logLine(line);
    std::snprintf(line, sizeof line, "  aborted before: %zu tests, %zu untestable, %zu aborted; untestable before:"
                  " %zu tests, %zu untestable, %zu aborted", before[0][0], before[0][1], before[0][2], before[1][0],
                  before[1][1], before[1][2]);
    logLine(line);
    if (mismatches || confirmed != tests) {
      std::snprintf(line, sizeof line, "warning: %d satisfying assignments not confirmed by simulation, %zu tests"
                    " not confirmed by fault simulation", mismatches, tests - confirmed);
      logLine(line);
    }
    std::snprintf(line, sizeof line, "patterns after sat search %zu", patterns.size());
    logLine(line);
    done("sat search");
  }
  // end SAT search

  compactPatterns();
  std::snprintf(line, sizeof line, "patterns after reverse compaction %zu", patterns.size());
  logLine(line);
  done("compaction");

  memoryPatterns();
  done("memory");

  writePatterns();
  writeFaults();
  if (lostCubes) {
    std::snprintf(line, sizeof line, "warning: %d cubes not confirmed by fault simulation", lostCubes);
    logLine(line);
  }
  done("output");

  std::snprintf(line, sizeof line, "total %.2f s, peak memory %ld MB", seconds(start), peakMemoryKb() / 1024);
  logLine(line);
  if (!options.log.empty()) {
    std::ofstream log(options.log);
    log << logText;
    if (!log.good())
      usage("cannot write " + options.log);
  }
  return 0;
}

}  // namespace

int main(int argc, char** argv)
{
  Options options = parseOptions(argc, argv);
  Model model;
  loadModel(options.model, model);
  Engine engine(options, model);
  return engine.run();
}
