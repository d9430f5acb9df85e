// =============================================================================
// podem.cpp  PODEM test generation in the capture model
// =============================================================================

#include "podem.h"

#include <algorithm>

#include "logic.h"

namespace {

constexpr int INFINITE = 1 << 28;

int add(int left, int right)
{
  return std::min(INFINITE, left + right);
}

}  // namespace

// =============================================================================
// Testability
// =============================================================================

Testability computeTestability(const Model& model)
{
  Testability result;
  const int count = model.nodes;
  result.cc0.assign(count, INFINITE);
  result.cc1.assign(count, INFINITE);
  result.co.assign(count, INFINITE);
  result.reach.assign(count, 0);
  std::vector<int>& cc0 = result.cc0;
  std::vector<int>& cc1 = result.cc1;

  // Controllability
  for (int n : model.order) {
    const int* in = model.faninOf(n);
    int fanins = model.faninCount(n);
    uint8_t reach = 0;
    for (int i = 0; i < fanins; ++i)
      reach |= result.reach[in[i]];
    switch (model.op[n]) {
    case OP_INPUT:
    case OP_STATE:
      if (model.freeIndex[n] >= 0) {
        cc0[n] = cc1[n] = 1;
        reach = 3;
      }
      break;
    case OP_MEMOUT:
      reach = 2;
      break;
    case OP_CONST0:
      cc0[n] = 0;
      break;
    case OP_CONST1:
      cc1[n] = 0;
      break;
    case OP_BUF:
      cc0[n] = add(cc0[in[0]], 1);
      cc1[n] = add(cc1[in[0]], 1);
      break;
    case OP_NOT:
      cc0[n] = add(cc1[in[0]], 1);
      cc1[n] = add(cc0[in[0]], 1);
      break;
    case OP_AND:
    case OP_NAND:
    case OP_OR:
    case OP_NOR: {
      bool andLike = model.op[n] == OP_AND || model.op[n] == OP_NAND;
      int all = 0, any = INFINITE;
      for (int i = 0; i < fanins; ++i) {
        all = add(all, andLike ? cc1[in[i]] : cc0[in[i]]);
        any = std::min(any, andLike ? cc0[in[i]] : cc1[in[i]]);
      }
      int high = andLike ? all : any;
      int lowCost = andLike ? any : all;
      bool invert = model.op[n] == OP_NAND || model.op[n] == OP_NOR;
      cc1[n] = add(invert ? lowCost : high, 1);
      cc0[n] = add(invert ? high : lowCost, 1);
      break;
    }
    case OP_XOR:
    case OP_XNOR: {
      int sum = 0;
      for (int i = 0; i < fanins; ++i)
        sum = add(sum, std::min(cc0[in[i]], cc1[in[i]]));
      cc0[n] = cc1[n] = add(sum, 1);
      break;
    }
    case OP_CAPTURE: {
      // Read by the next frame of an unrolled model only
      int enable = in[0], next = in[1], state = in[2];
      cc0[n] = add(std::min({add(cc1[enable], cc0[next]), add(cc0[enable], cc0[state]), add(cc0[next], cc0[state])}), 1);
      cc1[n] = add(std::min({add(cc1[enable], cc1[next]), add(cc0[enable], cc1[state]), add(cc1[next], cc1[state])}), 1);
      break;
    }
    default:
      break;
    }
    result.reach[n] = reach;
  }

  // Observability
  std::vector<int>& co = result.co;
  for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
    int n = *it;
    if (model.observed[n] & OBSERVE_CAPTURE)
      co[n] = 0;
    const int* in = model.faninOf(n);
    int fanins = model.faninCount(n);
    if (co[n] >= INFINITE || fanins == 0)
      continue;
    uint8_t op = model.op[n];
    if (op == OP_CAPTURE) {
      int enable = in[0], next = in[1], state = in[2];
      co[next] = std::min(co[next], add(co[n], cc1[enable]));
      co[state] = std::min(co[state], add(co[n], cc0[enable]));
      int differ = std::min(add(cc0[next], cc1[state]), add(cc1[next], cc0[state]));
      co[enable] = std::min(co[enable], add(co[n], differ));
      continue;
    }
    for (int i = 0; i < fanins; ++i) {
      int others = 0;
      for (int j = 0; j < fanins; ++j) {
        if (j == i)
          continue;
        if (op == OP_AND || op == OP_NAND)
          others = add(others, cc1[in[j]]);
        else if (op == OP_OR || op == OP_NOR)
          others = add(others, cc0[in[j]]);
        else
          others = add(others, std::min(cc0[in[j]], cc1[in[j]]));
      }
      co[in[i]] = std::min(co[in[i]], add(add(co[n], others), 1));
    }
  }
  return result;
}

// =============================================================================
// Implication
// =============================================================================

TestGenerator::TestGenerator(const Model& model, const Testability& testability)
    : model(model),
      testability(testability),
      good(model.nodes, X),
      bad(model.nodes, X),
      buckets(model.maxLevel + 1),
      queued(model.nodes, 0),
      seen(model.nodes, 0),
      xSeen(model.nodes, 0),
      traceSeen(model.nodes, 0)
{
  // Fixed values of the capture model: scan enable 0, clock 1, SRAM outputs X
  for (int n = 0; n < model.nodes; ++n)
    if (model.op[n] == OP_INPUT) {
      if (model.inputRole[n] == ROLE_SCAN_ENABLE)
        good[n] = 0;
      else if (model.inputRole[n] == ROLE_CLOCK)
        good[n] = 1;
    }
  auto get = [this](int node) { return good[node]; };
  for (int n : model.order)
    if (!model.isSource(n))
      good[n] = evalScalar(model.op[n], model.faninOf(n), model.faninCount(n), get);
  bad = good;
  low = model.maxLevel + 1;
}

void TestGenerator::setNode(int node, uint8_t goodNew, uint8_t badNew)
{
  trail.push_back({node, good[node], bad[node]});
  good[node] = goodNew;
  bad[node] = badNew;
}

void TestGenerator::schedule(int node)
{
  for (int i = model.fanoutStart[node]; i < model.fanoutStart[node + 1]; ++i) {
    int next = model.fanout[i];
    if (!queued[next]) {
      queued[next] = 1;
      buckets[model.level[next]].push_back(next);
      low = std::min(low, model.level[next]);
      ++pending;
    }
  }
}

void TestGenerator::propagate()
{
  auto getGood = [this](int node) { return good[node]; };
  auto getBad = [this](int node) { return bad[node]; };
  for (int lvl = low; pending > 0; ++lvl) {
    std::vector<int>& bucket = buckets[lvl];
    for (size_t i = 0; i < bucket.size(); ++i) {
      int n = bucket[i];
      queued[n] = 0;
      --pending;
      const int* in = model.faninOf(n);
      int fanins = model.faninCount(n);
      uint8_t goodNew = evalScalar(model.op[n], in, fanins, getGood);
      uint8_t badNew = n == faultNode ? faultValue : evalScalar(model.op[n], in, fanins, getBad);
      if (goodNew == good[n] && badNew == bad[n])
        continue;
      setNode(n, goodNew, badNew);
      schedule(n);
    }
    bucket.clear();
  }
  low = model.maxLevel + 1;
}

void TestGenerator::assign(int node, uint8_t value)
{
  uint8_t badNew = node == faultNode ? faultValue : value;
  if (good[node] == value && bad[node] == badNew)
    return;
  setNode(node, value, badNew);
  schedule(node);
  propagate();
}

void TestGenerator::undo(size_t mark)
{
  while (trail.size() > mark) {
    const Change& change = trail.back();
    good[change.node] = change.good;
    bad[change.node] = change.bad;
    trail.pop_back();
  }
}

void TestGenerator::reset()
{
  undo(0);
}

// =============================================================================
// Search
// =============================================================================

Search TestGenerator::generate(int node, int stuck, int limit, bool memory)
{
  return generate(node, stuck, limit, memory, memory ? (OBSERVE_CAPTURE | OBSERVE_MEMORY) : OBSERVE_CAPTURE);
}

Search TestGenerator::generate(int node, int stuck, int limit, bool memory, uint8_t observe,
                               const std::vector<std::pair<int, uint8_t>>* goals)
{
  goalList = goals;
  memoryFree = memory;
  observeMask = observe;
  reachMask = memory ? 2 : 1;
  size_t base = trail.size();

  // Fault injection
  faultNode = node;
  faultValue = (uint8_t)stuck;
  if (bad[node] != faultValue) {
    setNode(node, good[node], faultValue);
    schedule(node);
    propagate();
  }
  Search result = search(limit);
  goalList = nullptr;

  // Keep the cube of a test, drop the fault
  std::vector<std::pair<int, uint8_t>> cube;
  if (result == Search::Detected)
    for (const Decision& decision : decisions)
      cube.push_back({decision.node, decision.value});
  undo(base);
  faultNode = -1;
  for (const auto& [source, value] : cube)
    assign(source, value);
  return result;
}

Search TestGenerator::justify(const std::vector<std::pair<int, uint8_t>>& goals, int limit)
{
  memoryFree = false;
  observeMask = OBSERVE_CAPTURE;
  reachMask = 1;
  faultNode = -1;
  goalList = &goals;
  size_t base = trail.size();
  Search result = search(limit);
  goalList = nullptr;
  if (result != Search::Detected)
    undo(base);
  return result;
}

Search TestGenerator::search(int limit)
{
  decisions.clear();
  int backtracks = 0;
  for (;;) {
    int source = -1;
    uint8_t value = 0;
    // The fault's test first, then the goals on top of it: the other order
    // lets cheap goal decisions block the test
    int status = faultNode >= 0 ? analyse(source, value) : 1;
    if (status > 0 && goalList)
      status = analyseGoals(source, value);
    if (status > 0)
      return Search::Detected;
    if (status == 0) {
      decisions.push_back({source, value, false, trail.size()});
      assign(source, value);
      continue;
    }

    // Backtrack to the last decision with an untried value
    bool resumed = false;
    while (!decisions.empty()) {
      Decision& decision = decisions.back();
      undo(decision.mark);
      if (!decision.flipped) {
        if (++backtracks > limit)
          return Search::Aborted;
        decision.flipped = true;
        decision.value ^= 1;
        assign(decision.node, decision.value);
        resumed = true;
        break;
      }
      decisions.pop_back();
    }
    if (!resumed)
      return Search::Untestable;
  }
}

// Returns 1 when every goal holds, 0 with the next decision, and -1 when a
// goal holds the wrong value or no free source reaches it
int TestGenerator::analyseGoals(int& source, uint8_t& value)
{
  ++traceEpoch;
  for (const auto& [node, want] : *goalList)
    if (good[node] != X && good[node] != want)
      return -1;
  for (const auto& [node, want] : *goalList)
    if (good[node] == X)
      return backtrace(node, want, source, value) ? 0 : -1;
  return 1;
}

// Returns 1 when the fault is seen at an observed node, 0 with the next
// decision, and -1 when no extension of the assignment can detect it
int TestGenerator::analyse(int& source, uint8_t& value)
{
  const int site = faultNode;
  ++traceEpoch;
  if (good[site] == faultValue)
    return -1;
  if (good[site] == X)
    return backtrace(site, faultValue ^ 1, source, value) ? 0 : -1;

  // Difference region and D-frontier
  ++seenEpoch;
  stack.clear();
  frontier.clear();
  stack.push_back(site);
  seen[site] = seenEpoch;
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    if (model.observed[n] & observeMask)
      return 1;
    for (int i = model.fanoutStart[n]; i < model.fanoutStart[n + 1]; ++i) {
      int next = model.fanout[i];
      if (seen[next] == seenEpoch)
        continue;
      seen[next] = seenEpoch;
      if (isDifference(next))
        stack.push_back(next);
      else if (isUnknown(next))
        frontier.push_back(next);
    }
  }
  if (frontier.empty())
    return -1;
  std::sort(frontier.begin(), frontier.end(), [this](int left, int right) {
    int leftCost = testability.co[left], rightCost = testability.co[right];
    return leftCost != rightCost ? leftCost < rightCost : left < right;
  });

  // Objectives of the frontier gates that still have an X-path
  ++xEpoch;
  for (int gate : frontier) {
    if (!xPath(gate))
      continue;
    ++xEpoch;
    size_t begin = candidates.size();
    objectives(gate, begin);
    for (size_t i = begin; i < candidates.size(); ++i)
      if (backtrace(candidates[i].node, candidates[i].value, source, value)) {
        candidates.resize(begin);
        return 0;
      }
    candidates.resize(begin);
  }
  return -1;
}

bool TestGenerator::xPath(int gate)
{
  if (xSeen[gate] == xEpoch)
    return false;
  stack.clear();
  stack.push_back(gate);
  xSeen[gate] = xEpoch;
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    if (model.observed[n] & observeMask)
      return true;
    for (int i = model.fanoutStart[n]; i < model.fanoutStart[n + 1]; ++i) {
      int next = model.fanout[i];
      if (xSeen[next] != xEpoch && isUnknown(next)) {
        xSeen[next] = xEpoch;
        stack.push_back(next);
      }
    }
  }
  return false;
}

// Every unknown input of a frontier gate, preferred value first
void TestGenerator::objectives(int gate, size_t& begin)
{
  const int* in = model.faninOf(gate);
  int fanins = model.faninCount(gate);
  uint8_t op = model.op[gate];
  const std::vector<int>& cc0 = testability.cc0;
  const std::vector<int>& cc1 = testability.cc1;

  if (op == OP_CAPTURE) {
    int enable = in[0], next = in[1], state = in[2];
    if (isDifference(next) && isUnknown(enable))
      candidates.push_back({enable, 1, 0});
    if (isDifference(state) && isUnknown(enable))
      candidates.push_back({enable, 0, 0});
    if (isUnknown(next))
      candidates.push_back({next, (uint8_t)(good[state] == 1 ? 0 : 1), 1});
    if (isUnknown(state))
      candidates.push_back({state, (uint8_t)(good[next] == 1 ? 0 : 1), 1});
    if (isUnknown(enable))
      candidates.push_back({enable, 1, 2});
    return;
  }

  for (int i = 0; i < fanins; ++i) {
    int input = in[i];
    if (!isUnknown(input))
      continue;
    switch (op) {
    case OP_AND:
    case OP_NAND:
      candidates.push_back({input, 1, -cc1[input]});
      break;
    case OP_OR:
    case OP_NOR:
      candidates.push_back({input, 0, -cc0[input]});
      break;
    default:
      candidates.push_back({input, (uint8_t)(cc0[input] <= cc1[input] ? 0 : 1), std::min(cc0[input], cc1[input])});
      break;
    }
  }
  std::sort(candidates.begin() + begin, candidates.end(), [](const Candidate& left, const Candidate& right) {
    return left.cost != right.cost ? left.cost < right.cost : left.node < right.node;
  });
}

// Walks back through unknown nodes to an unassigned free source. Every
// unknown input is tried in turn, so a failure proves that no free source
// can change the objective's node.
bool TestGenerator::backtrace(int node, uint8_t value, int& source, uint8_t& sourceValue)
{
  if (traceSeen[node] == traceEpoch)
    return false;
  traceSeen[node] = traceEpoch;
  if (model.isSource(node)) {
    if (isFree(node) && good[node] == X) {
      source = node;
      sourceValue = value;
      return true;
    }
    return false;
  }
  if (!(testability.reach[node] & reachMask))
    return false;

  const int* in = model.faninOf(node);
  int fanins = model.faninCount(node);
  uint8_t op = model.op[node];
  const std::vector<int>& cc0 = testability.cc0;
  const std::vector<int>& cc1 = testability.cc1;
  size_t begin = candidates.size();

  switch (op) {
  case OP_BUF:
    candidates.push_back({in[0], value, 0});
    break;
  case OP_NOT:
    candidates.push_back({in[0], (uint8_t)(value ^ 1), 0});
    break;
  case OP_AND:
  case OP_NAND:
  case OP_OR:
  case OP_NOR: {
    bool andLike = op == OP_AND || op == OP_NAND;
    bool invert = op == OP_NAND || op == OP_NOR;
    uint8_t inner = value ^ (invert ? 1 : 0);
    bool every = andLike ? inner == 1 : inner == 0;
    for (int i = 0; i < fanins; ++i) {
      int input = in[i];
      if (!isUnknown(input))
        continue;
      int cost = inner ? cc1[input] : cc0[input];
      candidates.push_back({input, inner, every ? -cost : cost});
    }
    break;
  }
  case OP_CAPTURE: {
    int enable = in[0], next = in[1], state = in[2];
    if (good[enable] == 1) {
      candidates.push_back({next, value, 0});
    } else if (good[enable] == 0) {
      candidates.push_back({state, value, 0});
    } else {
      int viaNext = value ? cc1[next] : cc0[next];
      int viaState = value ? cc1[state] : cc0[state];
      if (good[next] == value)
        candidates.push_back({enable, 1, 0});
      else if (good[state] == value)
        candidates.push_back({enable, 0, 0});
      else {
        candidates.push_back({enable, 1, add(cc1[enable], viaNext)});
        candidates.push_back({enable, 0, add(cc0[enable], viaState)});
      }
      if (isUnknown(next))
        candidates.push_back({next, value, add(viaNext, 1)});
      if (isUnknown(state))
        candidates.push_back({state, value, add(viaState, 1)});
    }
    break;
  }
  case OP_XOR:
  case OP_XNOR: {
    uint8_t parity = value ^ (op == OP_XNOR ? 1 : 0);
    for (int i = 0; i < fanins; ++i)
      if (good[in[i]] != X)
        parity ^= good[in[i]];
    for (int i = 0; i < fanins; ++i) {
      int input = in[i];
      if (isUnknown(input))
        candidates.push_back({input, parity, std::min(cc0[input], cc1[input])});
    }
    break;
  }
  default:
    break;
  }

  std::sort(candidates.begin() + begin, candidates.end(), [](const Candidate& left, const Candidate& right) {
    return left.cost != right.cost ? left.cost < right.cost : left.node < right.node;
  });
  for (size_t i = begin; i < candidates.size(); ++i) {
    Candidate candidate = candidates[i];
    if (backtrace(candidate.node, candidate.value, source, sourceValue)) {
      candidates.resize(begin);
      return true;
    }
  }
  candidates.resize(begin);
  return false;
}
