// =============================================================================
// memory.cpp  Memory patterns: write, read and capture of an SRAM line
// =============================================================================

#include "memory.h"

#include <algorithm>

namespace {

uint64_t nextRandom(uint64_t& state)
{
  state += 0x9e3779b97f4a7c15ull;
  uint64_t value = state;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
  return value ^ (value >> 31);
}

int freeInputCount(const Model& model)
{
  return (int)(model.freeSources.size() - model.flops.size());
}

}  // namespace

void readData(const PortValues& write, const PortValues& read, std::vector<Word>& data)
{
  uint64_t line = write.clock.one & write.enable.one & read.clock.one & read.enable.one;
  for (size_t i = 0; i < write.address.size(); ++i)
    line &= (write.address[i].one & read.address[i].one) | (write.address[i].zero & read.address[i].zero);
  data.resize(write.data.size());
  for (size_t b = 0; b < write.data.size(); ++b) {
    uint64_t kept = line & write.mask[b].one;
    data[b] = {kept & write.data[b].one, kept & write.data[b].zero};
  }
}

// =============================================================================
// Good machine
// =============================================================================

SequenceSimulator::SequenceSimulator(const Model& model) : model(model)
{
  for (std::vector<Word>& frame : value)
    frame.assign(model.nodes, Word{0, 0});
}

void SequenceSimulator::simulate(const std::vector<const MemoryPattern*>& batch)
{
  const int inputs = freeInputCount(model);
  PortValues write, read;
  std::vector<Word> data;
  for (int frame = 0; frame < MEMORY_FRAMES; ++frame) {
    std::vector<Word>& now = value[frame];

    // Sources
    for (int n = 0; n < model.nodes; ++n) {
      if (!model.isSource(n))
        continue;
      if (model.op[n] == OP_INPUT) {
        int role = model.inputRole[n];
        now[n] = role == ROLE_CLOCK ? Word{ALL, 0} : Word{0, ALL};
      } else {
        now[n] = Word{0, 0};
      }
    }
    for (int s = 0; s < inputs; ++s) {
      uint64_t bits = 0;
      for (size_t j = 0; j < batch.size(); ++j)
        bits |= (uint64_t)(batch[j]->frame[frame][s] & 1) << j;
      now[model.freeSources[s]] = {bits, ~bits};
    }
    for (size_t f = 0; f < model.flops.size(); ++f) {
      int state = model.flops[f].state;
      if (frame == 0) {
        uint64_t bits = 0;
        for (size_t j = 0; j < batch.size(); ++j)
          bits |= (uint64_t)(batch[j]->frame[0][model.freeIndex[state]] & 1) << j;
        now[state] = {bits, ~bits};
      } else {
        now[state] = value[frame - 1][model.flops[f].capture];
      }
    }
    if (frame == MEMORY_FRAMES - 1)
      for (const Memory& memory : model.memories) {
        writePortValues(memory, [this](int node) { return value[0][node]; }, write);
        readPortValues(memory, [this](int node) { return value[1][node]; }, read);
        readData(write, read, data);
        for (int b = 0; b < memory.bits; ++b)
          now[memory.readData[b]] = data[b];
      }

    // Logic
    auto get = [&now](int node) { return now[node]; };
    for (int n : model.order)
      if (!model.isSource(n))
        now[n] = evalWord(model.op[n], model.faninOf(n), model.faninCount(n), get);
  }
}

// =============================================================================
// Fault simulation
// =============================================================================

SequenceFaultSimulator::SequenceFaultSimulator(const Model& model, const SequenceSimulator& good)
    : model(model),
      good(good),
      bad(model.nodes),
      stamp(model.nodes, 0),
      queued(model.nodes, 0),
      buckets(model.maxLevel + 1),
      flopOfCapture(model.nodes, -1),
      portMemory(model.nodes, -1),
      isOutput(model.nodes, 0),
      touched(model.memories.size(), 0),
      writePorts(model.memories.size()),
      readPorts(model.memories.size())
{
  for (size_t f = 0; f < model.flops.size(); ++f)
    flopOfCapture[model.flops[f].capture] = (int)f;
  for (const OutputPort& port : model.outputs)
    isOutput[port.node] = 1;

  // Memory of each port node; a node on the ports of two memories (a
  // shared address, say) gets the count of memories and touches them all
  for (size_t m = 0; m < model.memories.size(); ++m) {
    const Memory& memory = model.memories[m];
    auto mark = [&](int node) {
      if (portMemory[node] < 0)
        portMemory[node] = (int)m;
      else if (portMemory[node] != (int)m)
        portMemory[node] = (int)model.memories.size();
    };
    for (int node : {memory.readClock, memory.readEnable, memory.writeClock, memory.writeEnable})
      mark(node);
    for (const std::vector<int>* ports : {&memory.readAddress, &memory.writeAddress, &memory.writeData,
                                          &memory.writeMask})
      for (int node : *ports)
        mark(node);
  }
}

void SequenceFaultSimulator::runFrame(int frame, int site, const Word& forced, uint64_t& detected)
{
  ++epoch;
  pending = 0;
  captured.clear();
  const std::vector<Word>& reference = good.value[frame];
  const bool last = frame == MEMORY_FRAMES - 1;
  auto schedule = [&](int from) {
    for (int i = model.fanoutStart[from]; i < model.fanoutStart[from + 1]; ++i) {
      int next = model.fanout[i];
      if (queued[next] != epoch) {
        queued[next] = epoch;
        buckets[model.level[next]].push_back(next);
        ++pending;
      }
    }
  };
  auto set = [&](int node, const Word& word) {
    bad[node] = word;
    stamp[node] = epoch;
    if (isOutput[node] || (last && flopOfCapture[node] >= 0))
      detected |= differ(reference[node], word);
    if (flopOfCapture[node] >= 0)
      captured.push_back({flopOfCapture[node], word});
    int memory = portMemory[node];
    if (memory >= 0) {
      if (memory < (int)model.memories.size())
        touched[memory] = 1;
      else
        std::fill(touched.begin(), touched.end(), 1);
    }
    schedule(node);
  };

  // Source differences, then the fault site
  for (const auto& [node, word] : seeds)
    if (node != site && word != reference[node])
      set(node, word);
  if (model.isSource(site)) {
    if (forced != reference[site])
      set(site, forced);
  } else {
    queued[site] = epoch;
    buckets[model.level[site]].push_back(site);
    ++pending;
  }

  // Events in level order
  auto get = [&](int node) { return stamp[node] == epoch ? bad[node] : reference[node]; };
  for (int lvl = 0; pending > 0; ++lvl) {
    std::vector<int>& bucket = buckets[lvl];
    for (size_t i = 0; i < bucket.size(); ++i) {
      int n = bucket[i];
      --pending;
      Word out = n == site ? forced : evalWord(model.op[n], model.faninOf(n), model.faninCount(n), get);
      if (out != reference[n])
        set(n, out);
    }
    bucket.clear();
  }
}

uint64_t SequenceFaultSimulator::detect(int node, int stuck)
{
  const Word forced = stuck ? Word{ALL, 0} : Word{0, ALL};
  const size_t memories = model.memories.size();
  uint64_t detected = 0;
  std::vector<uint8_t> written(memories, 0), read(memories, 0);
  seeds.clear();

  for (int frame = 0; frame < MEMORY_FRAMES; ++frame) {
    std::fill(touched.begin(), touched.end(), 0);
    runFrame(frame, node, forced, detected);
    if (frame + 1 == MEMORY_FRAMES)
      break;

    // Faulty write ports of the first frame and read ports of the second
    for (size_t m = 0; m < memories; ++m) {
      if (!touched[m])
        continue;
      const Memory& memory = model.memories[m];
      auto get = [&](int port) { return faulty(frame, port); };
      if (frame == 0) {
        written[m] = 1;
        writePortValues(memory, get, writePorts[m]);
      } else {
        read[m] = 1;
        readPortValues(memory, get, readPorts[m]);
      }
    }

    // Next frame's sources
    seeds.clear();
    for (const auto& [flop, word] : captured)
      seeds.push_back({model.flops[flop].state, word});
    if (frame + 2 < MEMORY_FRAMES)
      continue;
    for (size_t m = 0; m < memories; ++m) {
      if (!written[m] && !read[m])
        continue;
      const Memory& memory = model.memories[m];
      if (!written[m])
        writePortValues(memory, [this](int port) { return good.value[0][port]; }, writePorts[m]);
      if (!read[m])
        readPortValues(memory, [this](int port) { return good.value[1][port]; }, readPorts[m]);
      readData(writePorts[m], readPorts[m], data);
      for (int b = 0; b < memory.bits; ++b)
        seeds.push_back({memory.readData[b], data[b]});
    }
  }
  return detected;
}

// =============================================================================
// Frames in a row
// =============================================================================

void memoryFrames(const Model& model, Model& unrolled, std::vector<int>& lineSelect)
{
  const int size = model.nodes;
  const int frames = MEMORY_FRAMES;
  std::vector<uint8_t> op(frames * size);
  std::vector<std::vector<int>> fanin(frames * size);
  std::vector<int> flopOfState(size, -1);
  for (size_t f = 0; f < model.flops.size(); ++f)
    flopOfState[model.flops[f].state] = (int)f;
  for (int k = 0; k < frames; ++k)
    for (int n = 0; n < size; ++n) {
      int id = k * size + n;
      if (k > 0 && model.op[n] == OP_STATE) {
        op[id] = OP_BUF;
        fanin[id] = {(k - 1) * size + model.flops[flopOfState[n]].capture};
        continue;
      }
      op[id] = model.op[n];
      for (int i = 0; i < model.faninCount(n); ++i)
        fanin[id].push_back(k * size + model.faninOf(n)[i]);
    }
  auto add = [&](uint8_t kind, std::vector<int> inputs) {
    op.push_back(kind);
    fanin.push_back(std::move(inputs));
    return (int)op.size() - 1;
  };

  // Read data of the last frame
  const int unknown = add(OP_MEMOUT, {});
  lineSelect.clear();
  for (const Memory& memory : model.memories) {
    int select = add(OP_INPUT, {});
    lineSelect.push_back(select);
    for (int b = 0; b < memory.bits; ++b) {
      int keep = add(OP_AND, {select, memory.writeMask[b]});
      int pass = add(OP_AND, {keep, memory.writeData[b]});
      int hold = add(OP_AND, {add(OP_NOT, {keep}), unknown});
      int read = (frames - 1) * size + memory.readData[b];
      op[read] = OP_OR;
      fanin[read] = {pass, hold};
    }
  }

  unrolled = Model();
  unrolled.design = model.design;
  unrolled.nodes = unrolled.modelNodes = (int)op.size();
  unrolled.op = op;
  unrolled.faninStart.assign(unrolled.nodes + 1, 0);
  for (int n = 0; n < unrolled.nodes; ++n)
    unrolled.faninStart[n + 1] = unrolled.faninStart[n] + (int)fanin[n].size();
  unrolled.fanin.reserve(unrolled.faninStart[unrolled.nodes]);
  for (const std::vector<int>& inputs : fanin)
    unrolled.fanin.insert(unrolled.fanin.end(), inputs.begin(), inputs.end());
  unrolled.inputRole.assign(unrolled.nodes, -1);
  for (int k = 0; k < frames; ++k) {
    for (int n = 0; n < size; ++n)
      unrolled.inputRole[k * size + n] = model.inputRole[n];
    for (InputPort port : model.inputs) {
      port.node += k * size;
      unrolled.inputs.push_back(port);
    }
  }
  for (size_t m = 0; m < lineSelect.size(); ++m) {
    unrolled.inputRole[lineSelect[m]] = ROLE_DATA;
    unrolled.inputs.push_back({lineSelect[m], ROLE_DATA, 0, model.memories[m].instance + "/line"});
  }
  unrolled.flops = model.flops;
  connectModel(unrolled);

  unrolled.observed.assign(unrolled.nodes, 0);
  for (int k = 0; k < frames; ++k)
    for (const OutputPort& port : model.outputs)
      unrolled.observed[k * size + port.node] |= OBSERVE_CAPTURE;
  for (const Flop& flop : model.flops)
    unrolled.observed[(frames - 1) * size + flop.capture] |= OBSERVE_CAPTURE;
}

// =============================================================================
// Generation
// =============================================================================

MemoryPatternGenerator::MemoryPatternGenerator(const Model& model, const Model& frames,
                                               const std::vector<int>& lineSelect, const Testability& testability)
    : model(model), unrolled(frames), lineSelect(lineSelect), search(frames, testability)
{
}

// Clocks, enables, line select and one address for both ports
void MemoryPatternGenerator::lineGoals(int memory, uint64_t& random, Goals& goals) const
{
  const Memory& ram = model.memories[memory];
  const int size = model.nodes;
  goals = {{ram.writeClock, 1}, {ram.writeEnable, 1}, {size + ram.readClock, 1}, {size + ram.readEnable, 1},
           {lineSelect[memory], 1}};
  uint64_t address = nextRandom(random);
  for (size_t i = 0; i < ram.writeAddress.size(); ++i) {
    uint8_t value = (uint8_t)((address >> i) & 1);
    goals.push_back({ram.writeAddress[i], value});
    goals.push_back({size + ram.readAddress[i], value});
  }
}

// The same goals one step at a time: clocks and enables, then the address
// bit by bit, where a bit that one side already holds is copied to the
// other and a free one is drawn at random
bool MemoryPatternGenerator::justifyLine(int memory, uint64_t& random, int limit)
{
  const Memory& ram = model.memories[memory];
  const int size = model.nodes;
  Goals goals = {{ram.writeClock, 1}, {ram.writeEnable, 1}, {size + ram.readClock, 1}, {size + ram.readEnable, 1}};
  if (search.justify(goals, limit) != Search::Detected)
    return false;

  const int bits = (int)ram.writeAddress.size();
  std::vector<int> order(bits);
  for (int i = 0; i < bits; ++i)
    order[i] = i;
  for (int i = bits - 1; i > 0; --i)
    std::swap(order[i], order[nextRandom(random) % (i + 1)]);
  for (int i : order) {
    int written = ram.writeAddress[i];
    int read = size + ram.readAddress[i];
    uint8_t known = search.goodValue(read) != X ? search.goodValue(read) : search.goodValue(written);
    uint8_t first = known != X ? known : (uint8_t)(nextRandom(random) & 1);
    bool done = false;
    for (int attempt = 0; attempt < (known != X ? 1 : 2) && !done; ++attempt) {
      uint8_t value = first ^ (uint8_t)attempt;
      Goals same = {{written, value}, {read, value}};
      done = search.justify(same, limit) == Search::Detected;
    }
    if (!done)
      return false;
  }
  return search.justify(Goals{{lineSelect[memory], 1}}, limit) == Search::Detected;
}

// The line goals go into one search with the target's test, else with a
// test of one read data bit in the last frame, so that the registers that
// take the read data capture it; the goals alone come last
bool MemoryPatternGenerator::generate(int memory, int targetNode, int targetStuck, int targetFrame, uint64_t seed,
                                      int limit, MemoryPattern& pattern, MemoryCounts& counts)
{
  const int size = model.nodes;
  const Memory& ram = model.memories[memory];
  uint64_t random = seed;
  Goals goals;
  lineGoals(memory, random, goals);
  search.reset();

  bool done = false;
  if (targetNode >= 0) {
    ++counts.targeted;
    int site = targetFrame * size + targetNode;
    done = search.generate(site, targetStuck, limit, false, OBSERVE_CAPTURE, &goals) == Search::Detected;

    // Else the goals first, on another line
    if (!done) {
      lineGoals(memory, random, goals);
      search.reset();
      done = search.justify(goals, limit) == Search::Detected &&
             search.generate(site, targetStuck, limit, false, OBSERVE_CAPTURE) == Search::Detected;
      if (!done) {
        search.reset();
        lineGoals(memory, random, goals);
      }
    }
    if (done) {
      ++counts.targetFound;
      for (size_t m = 0; m < lineSelect.size(); ++m)
        if ((int)m != memory && search.goodValue(lineSelect[m]) == 1) {
          Goals other;
          lineGoals((int)m, random, other);
          search.justify(other, limit);
        }
    }
  }
  if (!done) {
    int bit = (int)(nextRandom(random) % ram.bits);
    int stuck = (int)(nextRandom(random) & 1);
    done = search.generate((MEMORY_FRAMES - 1) * size + ram.readData[bit], stuck, limit, false, OBSERVE_CAPTURE,
                           &goals) == Search::Detected;
    counts.observed += done;
  }
  if (!done)
    done = search.justify(goals, limit) == Search::Detected;
  if (!done) {
    search.reset();
    done = justifyLine(memory, random, limit);
  }
  if (!done) {
    ++counts.failed;
    search.reset();
    return false;
  }
  ++counts.justified;

  // Dynamic compaction
  int failures = 0;
  for (const auto& [node, stuck, frame] : more) {
    if (failures >= 8)
      break;
    int site = frame * size + node;
    if (search.goodValue(site) == stuck)
      continue;
    if (search.generate(site, stuck, 16, false, OBSERVE_CAPTURE) == Search::Detected) {
      ++counts.moreFound;
      failures = 0;
    } else {
      ++failures;
    }
  }

  // Random fill
  const size_t sources = model.freeSources.size();
  for (int k = 0; k < MEMORY_FRAMES; ++k)
    pattern.frame[k].assign(sources, 0);
  pattern.memory = memory;
  uint64_t bits = 0;
  for (size_t s = 0; s < unrolled.freeSources.size(); ++s) {
    if (s % 64 == 0)
      bits = nextRandom(random);
    int node = unrolled.freeSources[s];
    if (node >= MEMORY_FRAMES * size)
      continue;
    uint8_t value = search.goodValue(node);
    if (value == X)
      value = (uint8_t)((bits >> (s % 64)) & 1);
    pattern.frame[node / size][model.freeIndex[node % size]] = value;
  }
  search.reset();
  return true;
}
