// =============================================================================
// sat.cpp  SAT-based test generation in the capture model
// =============================================================================

#include "sat.h"

#include <algorithm>

#include "logic.h"

namespace {

// Variable 0 is held true by a unit clause
constexpr Literal ALWAYS = 0;
constexpr Literal NEVER = 1;

}  // namespace

SatGenerator::SatGenerator(const Model& model)
    : model(model),
      coneStamp(model.nodes, 0),
      regionStamp(model.nodes, 0),
      good(model.nodes),
      bad(model.nodes),
      difference(model.nodes),
      goodValue(model.nodes, X),
      badValue(model.nodes, X),
      required(model.nodes, 0)
{
  // Backward reach from the observed nodes, capture mode and free-memory mode
  const uint8_t masks[2] = {OBSERVE_CAPTURE, OBSERVE_CAPTURE | OBSERVE_MEMORY};
  for (int mode = 0; mode < 2; ++mode) {
    std::vector<uint8_t>& reach = observable[mode];
    reach.assign(model.nodes, 0);
    for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
      int n = *it;
      if (model.observed[n] & masks[mode])
        reach[n] = 1;
      if (!reach[n])
        continue;
      for (int i = model.faninStart[n]; i < model.faninStart[n + 1]; ++i)
        reach[model.fanin[i]] = 1;
    }
  }
}

// =============================================================================
// Gate clauses
// =============================================================================

// Constants fold and duplicate inputs merge, so the X rails of an SRAM
// output vanish wherever a known side input decides the gate
Literal SatGenerator::andOf(Literal* inputs, int count)
{
  int kept = 0;
  for (int i = 0; i < count; ++i) {
    if (inputs[i] == NEVER)
      return NEVER;
    if (inputs[i] != ALWAYS)
      inputs[kept++] = inputs[i];
  }
  std::sort(inputs, inputs + kept);
  kept = (int)(std::unique(inputs, inputs + kept) - inputs);
  for (int i = 1; i < kept; ++i)
    if (inputs[i] == negate(inputs[i - 1]))
      return NEVER;
  if (kept == 0)
    return ALWAYS;
  if (kept == 1)
    return inputs[0];

  Literal output = positive(solver.newVariable());
  clause.clear();
  clause.push_back(output);
  for (int i = 0; i < kept; ++i) {
    solver.addClause({negate(output), inputs[i]});
    clause.push_back(negate(inputs[i]));
  }
  solver.addClause(clause);
  return output;
}

Literal SatGenerator::orOf(Literal* inputs, int count)
{
  for (int i = 0; i < count; ++i)
    inputs[i] = negate(inputs[i]);
  return negate(andOf(inputs, count));
}

Literal SatGenerator::and2(Literal a, Literal b)
{
  Literal inputs[2] = {a, b};
  return andOf(inputs, 2);
}

Literal SatGenerator::or2(Literal a, Literal b)
{
  Literal inputs[2] = {a, b};
  return orOf(inputs, 2);
}

Literal SatGenerator::xorOf(Literal a, Literal b)
{
  if (a == ALWAYS || a == NEVER)
    return a == ALWAYS ? negate(b) : b;
  if (b == ALWAYS || b == NEVER)
    return b == ALWAYS ? negate(a) : a;
  if (a == b)
    return NEVER;
  if (a == negate(b))
    return ALWAYS;
  Literal output = positive(solver.newVariable());
  solver.addClause({negate(output), a, b});
  solver.addClause({negate(output), negate(a), negate(b)});
  solver.addClause({output, negate(a), b});
  solver.addClause({output, a, negate(b)});
  return output;
}

Literal SatGenerator::muxOf(Literal select, Literal high, Literal low)
{
  if (select == ALWAYS || high == low)
    return high;
  if (select == NEVER)
    return low;
  Literal output = positive(solver.newVariable());
  solver.addClause({negate(select), negate(high), output});
  solver.addClause({negate(select), high, negate(output)});
  solver.addClause({select, negate(low), output});
  solver.addClause({select, low, negate(output)});
  solver.addClause({negate(high), negate(low), output});
  solver.addClause({high, low, negate(output)});
  return output;
}

SatGenerator::Rails SatGenerator::encodeSource(int node)
{
  if (model.freeIndex[node] >= 0 || (memoryFree && model.op[node] == OP_MEMOUT)) {
    Literal variable = positive(solver.newVariable());
    return {variable, negate(variable)};
  }
  if (model.op[node] == OP_MEMOUT)
    return {NEVER, NEVER};
  if (model.op[node] == OP_INPUT && model.inputRole[node] == ROLE_CLOCK)
    return {ALWAYS, NEVER};
  return {NEVER, ALWAYS};
}

SatGenerator::Rails SatGenerator::encodeGate(int node, bool faulty)
{
  const int* in = model.faninOf(node);
  const int count = model.faninCount(node);
  const uint8_t op = model.op[node];

  switch (op) {
  case OP_CONST0:
    return {NEVER, ALWAYS};
  case OP_CONST1:
    return {ALWAYS, NEVER};
  case OP_BUF:
    return railsOf(in[0], faulty);
  case OP_NOT: {
    Rails a = railsOf(in[0], faulty);
    return {a.zero, a.one};
  }

  case OP_AND:
  case OP_NAND:
  case OP_OR:
  case OP_NOR: {
    bool andLike = op == OP_AND || op == OP_NAND;
    bool invert = op == OP_NAND || op == OP_NOR;
    bool allBinary = true;
    ones.clear();
    zeros.clear();
    for (int i = 0; i < count; ++i) {
      Rails a = railsOf(in[i], faulty);
      ones.push_back(a.one);
      zeros.push_back(a.zero);
      allBinary = allBinary && binary(a);
    }
    Rails out;
    if (andLike) {
      out.one = andOf(ones.data(), count);
      out.zero = allBinary ? negate(out.one) : orOf(zeros.data(), count);
    } else {
      out.one = orOf(ones.data(), count);
      out.zero = allBinary ? negate(out.one) : andOf(zeros.data(), count);
    }
    return invert ? Rails{out.zero, out.one} : out;
  }

  case OP_XOR:
  case OP_XNOR: {
    Rails sum = railsOf(in[0], faulty);
    for (int i = 1; i < count; ++i) {
      Rails a = railsOf(in[i], faulty);
      if (binary(sum) && binary(a)) {
        Literal y = xorOf(sum.one, a.one);
        sum = {y, negate(y)};
      } else {
        Literal one = or2(and2(sum.one, a.zero), and2(sum.zero, a.one));
        Literal zero = or2(and2(sum.one, a.one), and2(sum.zero, a.zero));
        sum = {one, zero};
      }
    }
    return op == OP_XNOR ? Rails{sum.zero, sum.one} : sum;
  }

  case OP_CAPTURE: {
    Rails enable = railsOf(in[0], faulty);
    Rails next = railsOf(in[1], faulty);
    Rails state = railsOf(in[2], faulty);
    if (binary(enable) && binary(next) && binary(state)) {
      Literal y = muxOf(enable.one, next.one, state.one);
      return {y, negate(y)};
    }
    // The consensus term keeps next = state known under an unknown enable,
    // as the simulation does
    Literal high[3] = {and2(enable.one, next.one), and2(enable.zero, state.one), and2(next.one, state.one)};
    Literal low[3] = {and2(enable.one, next.zero), and2(enable.zero, state.zero), and2(next.zero, state.zero)};
    return {orOf(high, 3), orOf(low, 3)};
  }

  default:
    return {NEVER, NEVER};
  }
}

// =============================================================================
// Region of one fault
// =============================================================================

// Fanout cone of the site that can still reach an observed node, then every
// node that the cone reads, in level order
void SatGenerator::buildRegion(int site)
{
  if (++epoch == 0) {
    std::fill(coneStamp.begin(), coneStamp.end(), 0);
    std::fill(regionStamp.begin(), regionStamp.end(), 0);
    epoch = 1;
  }
  const std::vector<uint8_t>& reach = observable[memoryFree ? 1 : 0];

  cone.clear();
  stack.clear();
  stack.push_back(site);
  coneStamp[site] = epoch;
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    cone.push_back(n);
    for (int i = model.fanoutStart[n]; i < model.fanoutStart[n + 1]; ++i) {
      int next = model.fanout[i];
      if (reach[next] && coneStamp[next] != epoch) {
        coneStamp[next] = epoch;
        stack.push_back(next);
      }
    }
  }

  region.clear();
  stack.assign(cone.begin(), cone.end());
  for (int n : cone)
    regionStamp[n] = epoch;
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    region.push_back(n);
    for (int i = model.faninStart[n]; i < model.faninStart[n + 1]; ++i) {
      int input = model.fanin[i];
      if (regionStamp[input] != epoch) {
        regionStamp[input] = epoch;
        stack.push_back(input);
      }
    }
  }
  std::sort(region.begin(), region.end(), [this](int left, int right) {
    int leftLevel = model.level[left], rightLevel = model.level[right];
    return leftLevel != rightLevel ? leftLevel < rightLevel : left < right;
  });
  coneNodes = (int)cone.size();
  regionNodes = (int)region.size();
}

// =============================================================================
// Search
// =============================================================================

Search SatGenerator::generate(int site, int stuck, bool memory, long conflictLimit)
{
  memoryFree = memory;
  observeMask = memory ? (OBSERVE_CAPTURE | OBSERVE_MEMORY) : OBSERVE_CAPTURE;
  cubeValues.clear();
  conflicts = 0;
  coneNodes = regionNodes = 0;
  if (!observable[memory ? 1 : 0][site])
    return Search::Untestable;
  buildRegion(site);

  // Good machine over the region, faulty machine over the cone
  solver.clear();
  solver.newVariable();
  solver.addClause({ALWAYS});
  for (int n : region) {
    good[n] = model.isSource(n) ? encodeSource(n) : encodeGate(n, false);
    if (coneStamp[n] != epoch)
      continue;
    if (n == site)
      bad[n] = stuck ? Rails{ALWAYS, NEVER} : Rails{NEVER, ALWAYS};
    else
      bad[n] = encodeGate(n, true);
  }

  // Difference chain: a difference at a node that is not observed must
  // pass on to one of its fanouts in the cone
  for (int n : cone)
    difference[n] = positive(solver.newVariable());
  for (int n : cone) {
    Literal d = difference[n];
    const Rails& g = good[n];
    const Rails& b = bad[n];
    solver.addClause({negate(d), g.one, b.one});
    solver.addClause({negate(d), g.zero, b.zero});
    if (!binary(g))
      solver.addClause({negate(d), g.one, g.zero});
    if (!binary(b))
      solver.addClause({negate(d), b.one, b.zero});
    if (model.observed[n] & observeMask)
      continue;
    clause.clear();
    clause.push_back(negate(d));
    for (int i = model.fanoutStart[n]; i < model.fanoutStart[n + 1]; ++i) {
      int next = model.fanout[i];
      if (coneStamp[next] == epoch)
        clause.push_back(difference[next]);
    }
    solver.addClause(clause);
  }
  solver.addClause({difference[site]});

  Answer answer = solver.solve(conflictLimit);
  conflicts = solver.conflicts;
  if (answer == Answer::Unsatisfiable)
    return Search::Untestable;
  if (answer == Answer::Unknown)
    return Search::Aborted;
  if (!confirm(site, stuck)) {
    ++mismatches;
    return Search::Aborted;
  }
  return Search::Detected;
}

// =============================================================================
// Test cube
// =============================================================================

// Three-valued simulation of the region from the solver's source values, as
// the fault simulation evaluates it
bool SatGenerator::confirm(int site, int stuck)
{
  auto railValue = [this](const Rails& rails) -> uint8_t {
    if (solver.valueOf(rails.one))
      return 1;
    if (solver.valueOf(rails.zero))
      return 0;
    return X;
  };
  auto getGood = [this](int node) { return goodValue[node]; };
  auto getBad = [this](int node) { return coneStamp[node] == epoch ? badValue[node] : goodValue[node]; };

  int observedNode = -1;
  for (int n : region) {
    const int* in = model.faninOf(n);
    int count = model.faninCount(n);
    goodValue[n] = model.isSource(n) ? railValue(good[n]) : evalScalar(model.op[n], in, count, getGood);
    if (coneStamp[n] != epoch)
      continue;
    badValue[n] = n == site ? (uint8_t)stuck : evalScalar(model.op[n], in, count, getBad);
    if (observedNode < 0 && (model.observed[n] & observeMask) && goodValue[n] != X && badValue[n] != X &&
        goodValue[n] != badValue[n])
      observedNode = n;
  }
  if (observedNode < 0)
    return false;
  justify(site, observedNode);
  return true;
}

// Walks back from the observed difference and keeps, for every needed node
// and machine, one controlling input or else all inputs. The three-valued
// evaluation is monotone, so these values hold with every other source X.
void SatGenerator::justify(int site, int observedNode)
{
  required[observedNode] = 3;
  for (size_t k = region.size(); k-- > 0;) {
    int n = region[k];
    uint8_t machines = required[n];
    if (!machines)
      continue;
    required[n] = 0;
    for (int machine = 0; machine < 2; ++machine) {
      if (!(machines & (1 << machine)))
        continue;
      bool faulty = machine == 1;
      if (faulty && n == site)
        continue;
      if (model.isSource(n)) {
        if (model.freeIndex[n] >= 0 || (memoryFree && model.op[n] == OP_MEMOUT))
          cubeValues.push_back({n, goodValue[n]});
        continue;
      }
      justifyGate(n, faulty);
    }
  }
  std::sort(cubeValues.begin(), cubeValues.end());
  cubeValues.erase(std::unique(cubeValues.begin(), cubeValues.end()), cubeValues.end());
}

void SatGenerator::justifyGate(int node, bool faulty)
{
  const int* in = model.faninOf(node);
  const int count = model.faninCount(node);
  const uint8_t op = model.op[node];
  const uint8_t value = valueOf(node, faulty);

  switch (op) {
  case OP_BUF:
  case OP_NOT:
    need(in[0], faulty);
    return;

  case OP_AND:
  case OP_NAND:
  case OP_OR:
  case OP_NOR: {
    uint8_t controlling = (op == OP_AND || op == OP_NAND) ? 0 : 1;
    uint8_t inner = value ^ ((op == OP_NAND || op == OP_NOR) ? 1 : 0);
    if (inner != controlling) {
      for (int i = 0; i < count; ++i)
        need(in[i], faulty);
      return;
    }
    // One controlling input, preferably one that is needed already
    int chosen = -1;
    for (int i = 0; i < count; ++i) {
      if (valueOf(in[i], faulty) != controlling)
        continue;
      uint8_t bit = faulty && coneStamp[in[i]] == epoch ? 2 : 1;
      if (required[in[i]] & bit) {
        chosen = in[i];
        break;
      }
      if (chosen < 0)
        chosen = in[i];
    }
    need(chosen, faulty);
    return;
  }

  case OP_XOR:
  case OP_XNOR:
    for (int i = 0; i < count; ++i)
      need(in[i], faulty);
    return;

  case OP_CAPTURE: {
    uint8_t enable = valueOf(in[0], faulty);
    if (enable != 0)
      need(in[1], faulty);
    if (enable != 1)
      need(in[2], faulty);
    if (enable != X)
      need(in[0], faulty);
    return;
  }

  default:
    return;
  }
}
