// =============================================================================
// simulate.cpp  Good-machine and fault simulation of capture patterns
// =============================================================================

#include "simulate.h"

GoodSimulator::GoodSimulator(const Model& model) : value(model.nodes, Word{0, 0}), model(model)
{
}

void GoodSimulator::setCapture(const std::vector<uint64_t>& sources)
{
  for (int n = 0; n < model.nodes; ++n) {
    if (!model.isSource(n))
      continue;
    int index = model.freeIndex[n];
    if (index >= 0)
      value[n] = {sources[index], ~sources[index]};
    else if (model.op[n] == OP_INPUT && model.inputRole[n] == ROLE_CLOCK)
      value[n] = {ALL, 0};
    else if (model.op[n] == OP_INPUT)
      value[n] = {0, ALL};
    else
      value[n] = {0, 0};
  }
}

void GoodSimulator::evaluate()
{
  auto get = [this](int node) { return value[node]; };
  for (int n : model.order)
    if (!model.isSource(n))
      value[n] = evalWord(model.op[n], model.faninOf(n), model.faninCount(n), get);
}

FaultSimulator::FaultSimulator(const Model& model, const std::vector<Word>& good)
    : model(model),
      good(good),
      bad(model.nodes),
      stamp(model.nodes, 0),
      queued(model.nodes, 0),
      buckets(model.maxLevel + 1)
{
}

uint64_t FaultSimulator::detect(int node, int stuck, uint8_t observeMask)
{
  Word forced = stuck ? Word{ALL, 0} : Word{0, ALL};
  if (good[node] == forced)
    return 0;
  ++epoch;

  // Fault site
  uint64_t detected = 0;
  bad[node] = forced;
  stamp[node] = epoch;
  if (model.observed[node] & observeMask)
    detected |= differ(good[node], forced);
  int pending = 0;
  int low = model.maxLevel + 1;
  auto schedule = [&](int from) {
    for (int i = model.fanoutStart[from]; i < model.fanoutStart[from + 1]; ++i) {
      int next = model.fanout[i];
      if (queued[next] != epoch) {
        queued[next] = epoch;
        buckets[model.level[next]].push_back(next);
        low = std::min(low, model.level[next]);
        ++pending;
      }
    }
  };
  schedule(node);

  // Events in level order
  auto get = [this](int source) { return stamp[source] == epoch ? bad[source] : good[source]; };
  for (int lvl = low; pending > 0; ++lvl) {
    std::vector<int>& bucket = buckets[lvl];
    for (size_t i = 0; i < bucket.size(); ++i) {
      int n = bucket[i];
      --pending;
      Word out = evalWord(model.op[n], model.faninOf(n), model.faninCount(n), get);
      if (out == good[n])
        continue;
      bad[n] = out;
      stamp[n] = epoch;
      if (model.observed[n] & observeMask)
        detected |= differ(good[n], out);
      schedule(n);
    }
    bucket.clear();
  }
  return detected;
}
