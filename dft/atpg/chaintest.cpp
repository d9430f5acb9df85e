// =============================================================================
// chaintest.cpp  Sequential shift simulation of the chain test
// =============================================================================

#include "chaintest.h"

#include <algorithm>
#include <memory>
#include <unordered_map>

#include "logic.h"
#include "simulate.h"

namespace {

const char chainData[4] = {0, 0, 1, 1};

uint8_t scalarOf(const Word& word)
{
  if (word.one & 1)
    return 1;
  if (word.zero & 1)
    return 0;
  return X;
}

// Parallel-fault shift simulation of up to 64 faults, event-driven on the
// differences from the recorded good machine
class ChainWorker {
public:
  ChainWorker(const Model& model, const ChainTest& test)
      : model(model),
        test(test),
        bad(model.nodes),
        stamp(model.nodes, 0),
        queued(model.nodes, 0),
        force0(model.nodes, 0),
        force1(model.nodes, 0),
        state(model.flops.size()),
        buckets(model.maxLevel + 1)
  {
    flopOfCapture.assign(model.nodes, -1);
    flopOfState.assign(model.nodes, -1);
    for (size_t f = 0; f < model.flops.size(); ++f) {
      flopOfCapture[model.flops[f].capture] = (int)f;
      flopOfState[model.flops[f].state] = (int)f;
    }
    inDiff.assign(model.flops.size(), 0);
  }

  uint64_t run(const Fault* group, int size);

private:
  std::vector<uint32_t> extra;
  uint32_t groupEpoch = 0;

  const Model& model;
  const ChainTest& test;
  std::vector<Word> bad;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<uint64_t> force0;
  std::vector<uint64_t> force1;
  std::vector<Word> state;
  std::vector<std::vector<int>> buckets;
  std::vector<int> flopOfCapture;
  std::vector<int> flopOfState;
  std::vector<uint8_t> inDiff;
  std::vector<int> diffFlops;
  std::vector<int> nextDiff;
  uint32_t epoch = 0;
};

uint64_t ChainWorker::run(const Fault* group, int size)
{
  const int loop = test.loopLength;
  int mode = 0;
  for (int i = 0; i < size; ++i)
    mode = std::max(mode, test.pruning(group[i]));
  extra.resize(model.nodes, 0);
  ++groupEpoch;
  if (mode >= 1)
    for (int i = 0; i < size; ++i)
      test.markExtra(group[i], extra, groupEpoch);
  const uint64_t active = size == 64 ? ALL : ((1ull << size) - 1);
  std::vector<int> sites;
  for (int i = 0; i < size; ++i) {
    int node = group[i].node;
    if (force0[node] == 0 && force1[node] == 0)
      sites.push_back(node);
    (group[i].value ? force1 : force0)[node] |= 1ull << i;
  }
  diffFlops.clear();

  uint64_t detected = 0;
  int cycle = 0;
  int pending = 0;
  auto applyForce = [&](int node, Word word) {
    word.one = (word.one & ~force0[node]) | force1[node];
    word.zero = (word.zero & ~force1[node]) | force0[node];
    return word;
  };
  auto goodWord = [&](int node) { return wordOf(test.goodAt(cycle, node)); };
  auto get = [&](int node) { return stamp[node] == epoch ? bad[node] : goodWord(node); };
  auto schedule = [&](int from) {
    for (int i = model.fanoutStart[from]; i < model.fanoutStart[from + 1]; ++i) {
      int next = model.fanout[i];
      if (!test.relevant[next] && extra[next] != groupEpoch)
        continue;
      if (queued[next] != epoch) {
        queued[next] = epoch;
        buckets[model.level[next]].push_back(next);
        ++pending;
      }
    }
  };
  auto setValue = [&](int node, const Word& word) {
    bad[node] = word;
    stamp[node] = epoch;
    schedule(node);
  };

  for (cycle = 0; cycle < 2 * loop && detected != active; ++cycle) {
    ++epoch;
    pending = 0;

    // Flop states and source sites
    for (int f : diffFlops) {
      int node = model.flops[f].state;
      Word word = applyForce(node, state[f]);
      if (word != goodWord(node))
        setValue(node, word);
    }
    for (int node : sites) {
      if (model.isSource(node)) {
        if (flopOfState[node] >= 0 && inDiff[flopOfState[node]])
          continue;
        Word word = applyForce(node, goodWord(node));
        if (word != goodWord(node))
          setValue(node, word);
      } else if (queued[node] != epoch) {
        queued[node] = epoch;
        buckets[model.level[node]].push_back(node);
        ++pending;
      }
    }

    // Events in level order
    nextDiff.clear();
    for (int lvl = 0; pending > 0; ++lvl) {
      std::vector<int>& bucket = buckets[lvl];
      for (size_t i = 0; i < bucket.size(); ++i) {
        int n = bucket[i];
        --pending;
        Word out = applyForce(n, evalWord(model.op[n], model.faninOf(n), model.faninCount(n), get));
        if (out == goodWord(n))
          continue;
        setValue(n, out);
        if (flopOfCapture[n] >= 0)
          nextDiff.push_back(flopOfCapture[n]);
      }
      bucket.clear();
    }

    // Strobes compared by the second load
    if (cycle >= loop)
      for (const Chain& chain : model.chains)
        if (cycle < loop + chain.length) {
          int node = model.outputs[chain.scanOut].node;
          if (stamp[node] == epoch)
            detected |= differ(goodWord(node), bad[node]) & active;
        }

    // Clock edge; detected faults stop being injected
    for (int f : diffFlops)
      inDiff[f] = 0;
    diffFlops.clear();
    if (cycle + 1 < 2 * loop)
      for (int f : nextDiff) {
        Word goodNext = wordOf(test.goodAt(cycle + 1, model.flops[f].state));
        Word word = bad[model.flops[f].capture];
        word.one = (word.one & ~detected) | (goodNext.one & detected);
        word.zero = (word.zero & ~detected) | (goodNext.zero & detected);
        if (word != goodNext && !inDiff[f]) {
          inDiff[f] = 1;
          state[f] = word;
          diffFlops.push_back(f);
        }
      }
    for (int node : sites) {
      force0[node] &= ~detected;
      force1[node] &= ~detected;
    }
  }

  for (int f : diffFlops)
    inDiff[f] = 0;
  for (int node : sites) {
    force0[node] = 0;
    force1[node] = 0;
  }
  return detected;
}


// Values of the literal simulation: 0, 1, X, or a pair of three-valued
// values that a node takes for the power-up value 0 and 1 of one flop whose
// clock a fault has stopped. Pairs keep the scan mux exact when its D input
// is unknown (!D * !SI + SE * !SI with SI a pair).
constexpr int32_t LITERAL = 4;

inline int32_t pairOf(int variable, uint8_t low, uint8_t high)
{
  return low == high ? low : LITERAL + 9 * variable + 3 * low + high;
}

inline int variableOf(int32_t value)
{
  return (value - LITERAL) / 9;
}

inline uint8_t lowOf(int32_t value)
{
  return value < LITERAL ? (uint8_t)value : (uint8_t)((value - LITERAL) % 9 / 3);
}

inline uint8_t highOf(int32_t value)
{
  return value < LITERAL ? (uint8_t)value : (uint8_t)((value - LITERAL) % 3);
}

// Inputs on pairs of up to four flops are evaluated for every combination
// of their power-up values; the result is kept when it depends on one flop
// at most (the scan mux of a dead flop whose D comes from another).
template <class Get>
int32_t evalLiteral(uint8_t op, const int* in, int count, Get get)
{
  int variables[4];
  int used = 0;
  bool many = false;
  for (int i = 0; i < count; ++i) {
    int32_t a = get(in[i]);
    if (a < LITERAL)
      continue;
    int variable = variableOf(a);
    if (std::find(variables, variables + used, variable) != variables + used)
      continue;
    if (used == 4)
      many = true;
    else
      variables[used++] = variable;
  }
  if (used == 0)
    return evalScalar(op, in, count, [&](int node) { return (uint8_t)get(node); });
  if (many)
    return evalScalar(op, in, count, [&](int node) {
      int32_t a = get(node);
      return a < LITERAL ? (uint8_t)a : X;
    });

  uint8_t result[16];
  for (int combination = 0; combination < (1 << used); ++combination)
    result[combination] = evalScalar(op, in, count, [&](int node) {
      int32_t a = get(node);
      if (a < LITERAL)
        return (uint8_t)a;
      int j = (int)(std::find(variables, variables + used, variableOf(a)) - variables);
      return (combination >> j) & 1 ? highOf(a) : lowOf(a);
    });
  for (int j = 0; j < used; ++j) {
    bool only = true;
    for (int combination = 0; combination < (1 << used) && only; ++combination)
      only = result[combination] == result[combination & (1 << j)];
    if (only)
      return pairOf(variables[j], result[0], result[1 << j]);
  }
  return X;
}

// One fault at a time, for faults that stop the clock of some flops: the
// flops keep their power-up value, which is unknown but constant, so strobes
// that need both values of it prove a detection
class LiteralWorker {
public:
  LiteralWorker(const Model& model, const ChainTest& test)
      : model(model),
        test(test),
        bad(model.nodes),
        stamp(model.nodes, 0),
        queued(model.nodes, 0),
        state(model.flops.size()),
        caught(2 * model.flops.size(), -1),
        inDiff(model.flops.size(), 0),
        buckets(model.maxLevel + 1)
  {
    flopOfCapture.assign(model.nodes, -1);
    flopOfState.assign(model.nodes, -1);
    for (size_t f = 0; f < model.flops.size(); ++f) {
      flopOfCapture[model.flops[f].capture] = (int)f;
      flopOfState[model.flops[f].state] = (int)f;
    }
  }

  // powerUp: the flops whose next state the fault reaches start from their
  // own unknown power-up value instead of X
  bool run(const Fault& fault, bool powerUp);

private:
  std::vector<uint32_t> extra;
  std::vector<uint32_t> reached;
  std::vector<int> cone;
  uint32_t groupEpoch = 0;

  const Model& model;
  const ChainTest& test;
  std::vector<int32_t> bad;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<int32_t> state;
  std::vector<int8_t> caught;
  std::vector<uint8_t> inDiff;
  std::vector<std::vector<int>> buckets;
  std::vector<int> flopOfCapture;
  std::vector<int> flopOfState;
  std::vector<int> diffFlops;
  std::vector<int> nextDiff;
  std::vector<int> touched;
  uint32_t epoch = 0;
};

bool LiteralWorker::run(const Fault& fault, bool powerUp)
{
  const int loop = test.loopLength;
  const int site = fault.node;
  const int32_t stuck = fault.value;
  const int mode = test.pruning(fault);
  extra.resize(model.nodes, 0);
  ++groupEpoch;
  if (mode >= 1)
    test.markExtra(fault, extra, groupEpoch);
  int cycle = 0;
  int pending = 0;
  bool detected = false;
  diffFlops.clear();
  touched.clear();

  // A scan enable fault can leave a flop holding its power-up value, which
  // is one unknown constant like that of a flop without a clock
  if (powerUp) {
    reached.resize(model.nodes, 0);
    cone.assign(1, site);
    reached[site] = groupEpoch;
    for (size_t head = 0; head < cone.size(); ++head) {
      int n = cone[head];
      if (flopOfCapture[n] >= 0 && !inDiff[flopOfCapture[n]]) {
        int f = flopOfCapture[n];
        inDiff[f] = 1;
        state[f] = pairOf(f, 0, 1);
        diffFlops.push_back(f);
      }
      for (int i = model.fanoutStart[n]; i < model.fanoutStart[n + 1]; ++i)
        if (reached[model.fanout[i]] != groupEpoch) {
          reached[model.fanout[i]] = groupEpoch;
          cone.push_back(model.fanout[i]);
        }
    }
  }

  auto goodValue = [&](int node) { return (int32_t)test.goodAt(cycle, node); };
  auto get = [&](int node) { return stamp[node] == epoch ? bad[node] : goodValue(node); };
  auto schedule = [&](int from) {
    for (int i = model.fanoutStart[from]; i < model.fanoutStart[from + 1]; ++i) {
      int next = model.fanout[i];
      if (!test.relevant[next] && extra[next] != groupEpoch)
        continue;
      if (queued[next] != epoch) {
        queued[next] = epoch;
        buckets[model.level[next]].push_back(next);
        ++pending;
      }
    }
  };
  auto setValue = [&](int node, int32_t value) {
    bad[node] = value;
    stamp[node] = epoch;
    schedule(node);
  };

  for (cycle = 0; cycle < 2 * loop && !detected; ++cycle) {
    ++epoch;
    pending = 0;

    // Flop states and the fault site
    for (int f : diffFlops) {
      int node = model.flops[f].state;
      int32_t value = node == site ? stuck : state[f];
      if (value != goodValue(node))
        setValue(node, value);
    }
    if (model.isSource(site)) {
      if (stamp[site] != epoch && stuck != goodValue(site))
        setValue(site, stuck);
    } else {
      queued[site] = epoch;
      buckets[model.level[site]].push_back(site);
      ++pending;
    }

    // Events in level order
    nextDiff.clear();
    for (int lvl = 0; pending > 0; ++lvl) {
      std::vector<int>& bucket = buckets[lvl];
      for (size_t i = 0; i < bucket.size(); ++i) {
        int n = bucket[i];
        --pending;
        int32_t out = n == site ? stuck : evalLiteral(model.op[n], model.faninOf(n), model.faninCount(n), get);
        if (out == goodValue(n))
          continue;
        setValue(n, out);
        if (flopOfCapture[n] >= 0)
          nextDiff.push_back(flopOfCapture[n]);
      }
      bucket.clear();
    }

    // Strobes compared by the second load
    if (cycle >= loop)
      for (const Chain& chain : model.chains) {
        if (cycle >= loop + chain.length)
          continue;
        int node = model.outputs[chain.scanOut].node;
        int32_t good = goodValue(node);
        if (stamp[node] != epoch || good == X || bad[node] == X)
          continue;
        if (bad[node] < LITERAL) {
          detected = true;
          break;
        }
        int variable = variableOf(bad[node]);
        uint8_t low = lowOf(bad[node]), high = highOf(bad[node]);
        int8_t seen = (int8_t)((low != X && low != good ? 1 : 0) | (high != X && high != good ? 2 : 0));
        if (seen == 0)
          continue;
        if (caught[variable] < 0) {
          caught[variable] = 0;
          touched.push_back(variable);
        }
        caught[variable] |= seen;
        if (caught[variable] == 3) {
          detected = true;
          break;
        }
      }

    // Clock edge; after the first, a flop whose faulty clock is stopped
    // holds its power-up value
    for (int f : diffFlops)
      inDiff[f] = 0;
    diffFlops.clear();
    if (cycle + 1 >= 2 * loop)
      break;
    for (int f : nextDiff) {
      int32_t value = bad[model.flops[f].capture];
      if (value != (int32_t)test.goodAt(cycle + 1, model.flops[f].state)) {
        inDiff[f] = 1;
        state[f] = value;
        diffFlops.push_back(f);
      }
    }
    if (cycle == 0)
      for (size_t f = 0; f < model.flops.size(); ++f) {
        int enable = model.flops[f].enable;
        if (stamp[enable] == epoch && bad[enable] == 0 && goodValue(enable) == 1) {
          if (!inDiff[f])
            diffFlops.push_back((int)f);
          inDiff[f] = 1;
          state[f] = pairOf((int)f, 0, 1);
        }
      }

    // An unknown that the first load leaves in a faulty flop is one value
    // too; it gets a variable of its own for the second load
    if (cycle + 1 == loop)
      for (int f : diffFlops)
        if (state[f] == X)
          state[f] = pairOf((int)model.flops.size() + f, 0, 1);
  }

  for (int f : diffFlops)
    inDiff[f] = 0;
  for (int variable : touched)
    caught[variable] = -1;
  return detected;
}

}  // namespace

ChainTest::ChainTest(const Model& model) : model(model)
{
  for (const Chain& chain : model.chains)
    loopLength = std::max(loopLength, chain.length);
  chainOfInput.assign(model.nodes, -1);
  for (size_t c = 0; c < model.chains.size(); ++c)
    chainOfInput[model.inputs[model.chains[c].scanIn].node] = (int)c;
  flopOfState.assign(model.nodes, -1);
  for (size_t f = 0; f < model.flops.size(); ++f)
    flopOfState[model.flops[f].state] = (int)f;
}

uint8_t ChainTest::sourceValue(int node, int cycle, const std::vector<uint8_t>& state) const
{
  switch (model.op[node]) {
  case OP_STATE:
    return state[flopOfState[node]];
  case OP_MEMOUT:
    return X;
  case OP_INPUT:
    break;
  default:
    return X;
  }
  int port = -1;
  switch (model.inputRole[node]) {
  case ROLE_SCAN_ENABLE:
  case ROLE_CLOCK:
    return 1;
  case ROLE_SCAN_IN:
    port = chainOfInput[node];
    if (port < 0 || cycle >= 2 * loopLength)
      return 0;
    else {
      int length = model.chains[port].length;
      int k = cycle % loopLength - (loopLength - length);
      return k < 0 ? 0 : chainData[k % 4];
    }
  default:
    for (const InputPort& input : model.inputs)
      if (input.node == node)
        return (uint8_t)input.shiftValue;
    return X;
  }
}

void ChainTest::simulateGood()
{
  const int loop = loopLength;
  std::vector<uint8_t> state(model.flops.size(), X);
  std::vector<uint8_t> inputValue(model.nodes, X);
  for (const InputPort& input : model.inputs)
    if (input.role == ROLE_DATA)
      inputValue[input.node] = (uint8_t)input.shiftValue;
  GoodSimulator simulator(model);
  trace.assign((size_t)2 * loop * model.nodes, X);
  unload1.assign(model.chains.size(), "");
  unload2.assign(model.chains.size(), "");
  const char levels[3] = {'0', '1', 'X'};

  for (int cycle = 0; cycle < 3 * loop; ++cycle) {
    for (int n = 0; n < model.nodes; ++n)
      if (model.isSource(n)) {
        uint8_t value = model.inputRole[n] == ROLE_DATA ? inputValue[n] : sourceValue(n, cycle, state);
        simulator.value[n] = wordOf(value);
      }
    simulator.evaluate();
    if (cycle < 2 * loop)
      for (int n = 0; n < model.nodes; ++n)
        trace[(size_t)cycle * model.nodes + n] = scalarOf(simulator.value[n]);

    for (size_t c = 0; c < model.chains.size(); ++c) {
      int length = model.chains[c].length;
      char level = levels[scalarOf(simulator.value[model.outputs[model.chains[c].scanOut].node])];
      if (cycle >= loop && cycle < loop + length)
        unload1[c] += level;
      if (cycle >= 2 * loop && cycle < 2 * loop + length)
        unload2[c] += level;
    }
    for (size_t f = 0; f < model.flops.size(); ++f)
      state[f] = scalarOf(simulator.value[model.flops[f].capture]);
  }
  findRelevant();
}

// The scan flop's next state holds the consensus term of its mux, so D
// reaches it structurally although SE = 1 masks it. The cone of the next
// state three levels deep is evaluated exhaustively to find the inputs
// that it depends on in shift mode.
bool ChainTest::windowStep(int root, const std::vector<uint8_t>& constant, std::vector<uint8_t>& masking,
                           std::vector<uint8_t>& windowInside)
{
  std::vector<int> inside, leaves, frontier{root}, depth{0};
  std::vector<int> seenAt;
  for (size_t head = 0; head < frontier.size(); ++head) {
    int n = frontier[head];
    if (depth[head] >= 3 || model.isSource(n)) {
      leaves.push_back(n);
      continue;
    }
    inside.push_back(n);
    for (int i = model.faninStart[n]; i < model.faninStart[n + 1]; ++i) {
      int input = model.fanin[i];
      if (std::find(frontier.begin(), frontier.end(), input) == frontier.end()) {
        frontier.push_back(input);
        depth.push_back(depth[head] + 1);
      }
    }
    if (frontier.size() > 32)
      return false;
  }
  std::vector<int> free;
  for (int leaf : leaves)
    if (constant[leaf] == X)
      free.push_back(leaf);
  if (free.size() > 6)
    return false;

  std::sort(inside.begin(), inside.end(), [this](int left, int right) { return model.level[left] < model.level[right]; });
  std::unordered_map<int, Word> value;
  int forcedNode = -1;
  uint8_t forcedValue = 0;
  auto evaluate = [&](int flipped) {
    for (int leaf : leaves)
      value[leaf] = wordOf(constant[leaf]);
    for (size_t k = 0; k < free.size(); ++k) {
      uint64_t column = 0;
      for (int b = 0; b < 64; ++b)
        column |= (uint64_t)((b >> k) & 1) << b;
      if ((int)k == flipped)
        column = ~column;
      value[free[k]] = {column, ~column};
    }
    auto get = [&](int node) { return value[node]; };
    for (int n : inside)
      value[n] = n == forcedNode ? wordOf(forcedValue) : evalWord(model.op[n], model.faninOf(n), model.faninCount(n), get);
    return value[root];
  };
  Word reference = evaluate(-1);
  if (reference.one != ~reference.zero)
    return false;

  std::vector<uint8_t> depends(free.size(), 0);
  for (size_t k = 0; k < free.size(); ++k)
    if (evaluate((int)k) != reference) {
      depends[k] = 1;
      relevant[free[k]] = 1;
    }

  // A constant input masks only if the next state depends on it when free
  for (int leaf : leaves) {
    if (constant[leaf] == X || free.size() >= 6)
      continue;
    free.push_back(leaf);
    Word loose = evaluate(-1);
    bool masks = evaluate((int)free.size() - 1) != loose;
    free.pop_back();
    if (masks)
      maskLeaves(leaf, free, depends, masking);
  }
  if (free.size() >= 6)
    for (int leaf : leaves)
      if (constant[leaf] != X)
        maskLeaves(leaf, free, depends, masking);

  // A fault inside the window that makes a pruned input matter (a scan
  // enable pin stuck at 0 lets D through) is simulated without pruning
  for (int n : inside) {
    windowInside[n] = 1;
    for (uint8_t stuck = 0; stuck < 2; ++stuck) {
      forcedNode = n;
      forcedValue = stuck;
      Word faulty = evaluate(-1);
      for (size_t k = 0; k < free.size(); ++k)
        if (!depends[k] && evaluate((int)k) != faulty)
          windowLeaves[2L * n + stuck].push_back(free[k]);
    }
  }
  forcedNode = -1;
  return true;
}

void ChainTest::maskLeaves(int leaf, const std::vector<int>& free, const std::vector<uint8_t>& depends,
                           std::vector<uint8_t>& mask)
{
  mask[leaf] = 1;
  relevant[leaf] = 1;
  for (size_t k = 0; k < free.size(); ++k)
    if (!depends[k])
      maskedBy[leaf].push_back(free[k]);
}

// Inputs that the fault can unmask, with their fanin cones up to the nodes
// that are relevant anyway
void ChainTest::markExtra(const Fault& fault, std::vector<uint32_t>& extra, uint32_t epoch) const
{
  std::vector<int> leaves;
  auto window = windowLeaves.find(2L * fault.node + fault.value);
  if (window != windowLeaves.end())
    leaves = window->second;
  if ((unpruned[fault.node] >> fault.value) & 1) {
    std::vector<int> stack{fault.node};
    std::vector<uint8_t> seen(model.nodes, 0);
    seen[fault.node] = 1;
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (masking[n]) {
        auto found = maskedBy.find(n);
        if (found != maskedBy.end())
          leaves.insert(leaves.end(), found->second.begin(), found->second.end());
      }
      for (int i = model.fanoutStart[n]; i < model.fanoutStart[n + 1]; ++i) {
        int next = model.fanout[i];
        if (maskingCone[next] && !seen[next]) {
          seen[next] = 1;
          stack.push_back(next);
        }
      }
    }
  }

  std::vector<int> stack;
  for (int leaf : leaves)
    if (extra[leaf] != epoch) {
      extra[leaf] = epoch;
      stack.push_back(leaf);
    }
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    if (relevant[n])
      continue;
    for (int i = model.faninStart[n]; i < model.faninStart[n + 1]; ++i)
      if (extra[model.fanin[i]] != epoch) {
        extra[model.fanin[i]] = epoch;
        stack.push_back(model.fanin[i]);
      }
  }
}

int ChainTest::pruning(const Fault& fault) const
{
  if (shiftConstant[fault.node] == fault.value)
    return 3;
  if ((unpruned[fault.node] >> fault.value) & 1)
    return 2;
  return windowLeaves.count(2L * fault.node + fault.value) ? 1 : 0;
}

void ChainTest::findRelevant()
{
  // Values that stay the same known value over both loads
  const int cycles = 2 * loopLength;
  std::vector<uint8_t> constant(model.nodes, X);
  for (int n = 0; n < model.nodes; ++n) {
    uint8_t value = cycles > 0 ? goodAt(0, n) : X;
    for (int cycle = 1; cycle < cycles && value != X; ++cycle)
      if (goodAt(cycle, n) != value)
        value = X;
    constant[n] = value;
  }
  shiftConstant = constant;

  // Backward from the next states and scan-out ports; an input is skipped
  // where another input of the gate is constantly controlling
  relevant.assign(model.nodes, 0);
  unpruned.assign(model.nodes, 0);
  windowLeaves.clear();
  maskedBy.clear();
  masking.assign(model.nodes, 0);
  for (const Flop& flop : model.flops)
    relevant[flop.capture] = 1;
  for (const Chain& chain : model.chains)
    relevant[model.outputs[chain.scanOut].node] = 1;
  std::vector<uint8_t> windowRoot(model.nodes, 0);
  std::vector<uint8_t> windowInside(model.nodes, 0);
  for (const Flop& flop : model.flops)
    windowRoot[flop.next] = 1;
  for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
    int n = *it;
    if (!relevant[n])
      continue;
    if (windowRoot[n] && windowStep(n, constant, masking, windowInside))
      continue;
    const int* in = model.faninOf(n);
    int count = model.faninCount(n);
    uint8_t op = model.op[n];
    int control = -1;
    if (op == OP_AND || op == OP_NAND)
      control = 0;
    else if (op == OP_OR || op == OP_NOR)
      control = 1;
    // Capture nodes are always scheduled, so their inputs are not pruned
    if (op == OP_CAPTURE) {
      relevant[in[0]] = relevant[in[1]] = relevant[in[2]] = 1;
      continue;
    }
    int controlling = 0;
    for (int i = 0; i < count; ++i)
      if (control >= 0 && constant[in[i]] == control)
        ++controlling;
    for (int i = 0; i < count; ++i) {
      bool isControlling = control >= 0 && constant[in[i]] == control;
      if (controlling - (isControlling ? 1 : 0) > 0) {
        for (int j = 0; j < count; ++j)
          if (j != i && constant[in[j]] == control) {
            masking[in[j]] = 1;
            maskedBy[in[j]].push_back(in[i]);
          }
        continue;
      }
      relevant[in[i]] = 1;
    }
  }

  // A fault that reaches a masking node, or sits inside a window, can
  // change what is relevant
  for (int n = 0; n < model.nodes; ++n)
    if (windowInside[n])
      relevant[n] = 1;
  std::vector<uint8_t>& cone = maskingCone;
  cone.assign(model.nodes, 0);
  std::vector<int> stack;
  for (int n = 0; n < model.nodes; ++n)
    if (masking[n]) {
      cone[n] = 1;
      stack.push_back(n);
    }
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    unpruned[n] = constant[n] == X ? 3 : (uint8_t)(1 << (constant[n] ^ 1));
    for (int i = model.faninStart[n]; i < model.faninStart[n + 1]; ++i)
      if (!cone[model.fanin[i]]) {
        cone[model.fanin[i]] = 1;
        stack.push_back(model.fanin[i]);
      }
  }
}

void ChainTest::simulateFaults(const std::vector<Fault>& faults, std::vector<uint8_t>& detected, int threads) const
{
  detected.assign(faults.size(), 0);
  if (loopLength == 0 || faults.empty())
    return;

  // Groups by pruning mode; a fault never activated in shift mode is left out
  std::vector<size_t> order;
  for (int pass = 0; pass < 3; ++pass)
    for (size_t i = 0; i < faults.size(); ++i)
      if (pruning(faults[i]) == pass)
        order.push_back(i);
  std::vector<Fault> sorted;
  for (size_t i : order)
    sorted.push_back(faults[i]);
  size_t groups = (order.size() + 63) / 64;
  std::vector<std::unique_ptr<ChainWorker>> workers(std::max(1, threads));
  parallelChunks(threads, groups, 1, [&](int thread, size_t begin, size_t end) {
    if (!workers[thread])
      workers[thread] = std::make_unique<ChainWorker>(model, *this);
    for (size_t g = begin; g < end; ++g) {
      size_t first = g * 64;
      int size = (int)std::min<size_t>(64, order.size() - first);
      uint64_t mask = workers[thread]->run(sorted.data() + first, size);
      for (int i = 0; i < size; ++i)
        detected[order[first + i]] = (mask >> i) & 1;
    }
  });

  // Faults in the enable networks and the scan enable tree get the literal
  // simulation
  std::vector<uint8_t> enableCone(model.nodes, 0);
  std::vector<int> stack;
  for (const Flop& flop : model.flops)
    if (!enableCone[flop.enable]) {
      enableCone[flop.enable] = 1;
      stack.push_back(flop.enable);
    }
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    for (int i = model.faninStart[n]; i < model.faninStart[n + 1]; ++i)
      if (!enableCone[model.fanin[i]]) {
        enableCone[model.fanin[i]] = 1;
        stack.push_back(model.fanin[i]);
      }
  }
  std::vector<uint8_t> scanEnableCone(model.nodes, 0);
  for (int n : model.order) {
    if (model.op[n] == OP_INPUT && model.inputRole[n] == ROLE_SCAN_ENABLE)
      scanEnableCone[n] = 1;
    if (scanEnableCone[n])
      for (int i = model.fanoutStart[n]; i < model.fanoutStart[n + 1]; ++i)
        scanEnableCone[model.fanout[i]] = 1;
  }
  std::vector<size_t> clockFaults;
  for (size_t i = 0; i < faults.size(); ++i)
    if (!detected[i] && (enableCone[faults[i].node] || scanEnableCone[faults[i].node]) && pruning(faults[i]) != 3)
      clockFaults.push_back(i);
  std::vector<std::unique_ptr<LiteralWorker>> literalWorkers(std::max(1, threads));
  parallelChunks(threads, clockFaults.size(), 4, [&](int thread, size_t begin, size_t end) {
    if (!literalWorkers[thread])
      literalWorkers[thread] = std::make_unique<LiteralWorker>(model, *this);
    for (size_t i = begin; i < end; ++i)
      if (literalWorkers[thread]->run(faults[clockFaults[i]], scanEnableCone[faults[clockFaults[i]].node]))
        detected[clockFaults[i]] = 1;
  });
}
