// =============================================================================
// sat_solver.cpp  Conflict-driven clause-learning SAT solver
// =============================================================================

#include "sat_solver.h"

#include <algorithm>

namespace {

constexpr uint32_t NO_REASON = ~0u;
constexpr double VARIABLE_DECAY = 0.95;
constexpr double CLAUSE_DECAY = 0.999;
constexpr int RESTART_BASE = 100;

// Luby sequence 1 1 2 1 1 2 4 ... scaled by powers of two
double luby(int index)
{
  int size = 1, sequence = 0;
  while (size < index + 1) {
    ++sequence;
    size = 2 * size + 1;
  }
  while (size - 1 != index) {
    size = (size - 1) >> 1;
    --sequence;
    index = index % size;
  }
  return (double)(1 << sequence);
}

}  // namespace

// =============================================================================
// Problem setup
// =============================================================================

void Solver::clear()
{
  for (size_t i = 0; i < 2 * assigned.size() && i < watches.size(); ++i)
    watches[i].clear();
  arena.clear();
  problemClauses.clear();
  learntClauses.clear();
  assigned.clear();
  polarity.clear();
  variableLevel.clear();
  reason.clear();
  activity.clear();
  seen.clear();
  heap.clear();
  heapIndex.clear();
  trail.clear();
  levelStart.clear();
  model.clear();
  head = 0;
  variableIncrement = 1.0;
  clauseIncrement = 1.0;
  ok = true;
  conflicts = decisions = propagations = 0;
}

int Solver::newVariable()
{
  int variable = (int)assigned.size();
  assigned.push_back(UNASSIGNED);
  polarity.push_back(1);
  variableLevel.push_back(0);
  reason.push_back(NO_REASON);
  activity.push_back(0.0);
  seen.push_back(0);
  heapIndex.push_back(-1);
  if (watches.size() < assigned.size() * 2)
    watches.resize(assigned.size() * 2);
  return variable;
}

void Solver::bumpInitial(int variable, double amount)
{
  activity[variable] += amount;
}

Solver::Reference Solver::allocate(const std::vector<Literal>& literals, bool isLearnt)
{
  Reference clause = (Reference)arena.size();
  arena.push_back((uint32_t)literals.size() << 2 | (isLearnt ? 1u : 0u));
  arena.push_back(0);
  setActivity(clause, 0.0f);
  for (Literal literal : literals)
    arena.push_back((uint32_t)literal);
  return clause;
}

void Solver::attach(Reference clause)
{
  Literal* literals = literalsOf(clause);
  watches[literals[0]].push_back({clause, literals[1]});
  watches[literals[1]].push_back({clause, literals[0]});
}

bool Solver::addClause(const Literal* given, size_t count)
{
  if (!ok)
    return false;
  std::vector<Literal>& literals = incoming;
  literals.assign(given, given + count);
  std::sort(literals.begin(), literals.end());
  size_t kept = 0;
  Literal previous = -1;
  for (Literal literal : literals) {
    uint8_t value = literalValue(literal);
    if (value == 1 || literal == negate(previous))
      return true;
    if (value == 0 || literal == previous)
      continue;
    literals[kept++] = previous = literal;
  }
  literals.resize(kept);

  if (literals.empty()) {
    ok = false;
    return false;
  }
  if (literals.size() == 1) {
    enqueue(literals[0], NO_REASON);
    if (propagate() != NO_REASON)
      ok = false;
    return ok;
  }
  Reference clause = allocate(literals, false);
  problemClauses.push_back(clause);
  attach(clause);
  return true;
}

// =============================================================================
// Propagation
// =============================================================================

void Solver::enqueue(Literal literal, Reference because)
{
  int variable = variableOf(literal);
  assigned[variable] = (uint8_t)((literal & 1) ^ 1);
  variableLevel[variable] = level();
  reason[variable] = because;
  trail.push_back(literal);
}

// Watches of a literal are visited when it becomes false
Solver::Reference Solver::propagate()
{
  Reference conflict = NO_REASON;
  while (head < trail.size()) {
    Literal falseLiteral = negate(trail[head++]);
    std::vector<Watcher>& list = watches[falseLiteral];
    ++propagations;
    Watcher* i = list.data();
    Watcher* j = i;
    Watcher* end = i + list.size();
    while (i != end) {
      if (literalValue(i->blocker) == 1) {
        *j++ = *i++;
        continue;
      }
      Reference clause = i->clause;
      Literal* literals = literalsOf(clause);
      if (literals[0] == falseLiteral) {
        literals[0] = literals[1];
        literals[1] = falseLiteral;
      }
      ++i;

      Literal first = literals[0];
      Watcher watcher{clause, first};
      if (literalValue(first) == 1) {
        *j++ = watcher;
        continue;
      }

      // New watch
      int count = size(clause);
      bool moved = false;
      for (int k = 2; k < count; ++k)
        if (literalValue(literals[k]) != 0) {
          literals[1] = literals[k];
          literals[k] = falseLiteral;
          watches[literals[1]].push_back(watcher);
          moved = true;
          break;
        }
      if (moved)
        continue;

      // Unit or conflict
      *j++ = watcher;
      if (literalValue(first) == 0) {
        conflict = clause;
        head = trail.size();
        while (i < end)
          *j++ = *i++;
      } else {
        enqueue(first, clause);
      }
    }
    list.resize(list.size() - (size_t)(end - j));
    if (conflict != NO_REASON)
      break;
  }
  return conflict;
}

// =============================================================================
// Conflict analysis
// =============================================================================

void Solver::analyse(Reference conflict, std::vector<Literal>& learntClause, int& backtrackLevel)
{
  int paths = 0;
  Literal implied = -1;
  learntClause.clear();
  learntClause.push_back(-1);
  int index = (int)trail.size() - 1;

  // First unique implication point
  do {
    if (learnt(conflict))
      bumpClause(conflict);
    Literal* literals = literalsOf(conflict);
    int count = size(conflict);
    for (int k = implied < 0 ? 0 : 1; k < count; ++k) {
      Literal literal = literals[k];
      int variable = variableOf(literal);
      if (seen[variable] || variableLevel[variable] == 0)
        continue;
      bumpVariable(variable);
      seen[variable] = 1;
      if (variableLevel[variable] >= level())
        ++paths;
      else
        learntClause.push_back(literal);
    }
    while (!seen[variableOf(trail[index--])]) {
    }
    implied = trail[index + 1];
    conflict = reason[variableOf(implied)];
    seen[variableOf(implied)] = 0;
    --paths;
  } while (paths > 0);
  learntClause[0] = negate(implied);

  // Recursive minimization
  analyseClear.assign(learntClause.begin(), learntClause.end());
  uint32_t levels = 0;
  for (size_t k = 1; k < learntClause.size(); ++k)
    levels |= 1u << (variableLevel[variableOf(learntClause[k])] & 31);
  size_t kept = 1;
  for (size_t k = 1; k < learntClause.size(); ++k) {
    Literal literal = learntClause[k];
    if (reason[variableOf(literal)] == NO_REASON || !redundant(literal, levels))
      learntClause[kept++] = literal;
  }
  learntClause.resize(kept);

  // Second watch on the highest remaining level
  backtrackLevel = 0;
  if (learntClause.size() > 1) {
    size_t highest = 1;
    for (size_t k = 2; k < learntClause.size(); ++k)
      if (variableLevel[variableOf(learntClause[k])] > variableLevel[variableOf(learntClause[highest])])
        highest = k;
    std::swap(learntClause[1], learntClause[highest]);
    backtrackLevel = variableLevel[variableOf(learntClause[1])];
  }

  for (Literal literal : analyseClear)
    seen[variableOf(literal)] = 0;
}

bool Solver::redundant(Literal literal, uint32_t levels)
{
  analyseStack.clear();
  analyseStack.push_back(literal);
  size_t top = analyseClear.size();
  while (!analyseStack.empty()) {
    Reference clause = reason[variableOf(analyseStack.back())];
    analyseStack.pop_back();
    Literal* literals = literalsOf(clause);
    int count = size(clause);
    for (int k = 1; k < count; ++k) {
      int variable = variableOf(literals[k]);
      if (seen[variable] || variableLevel[variable] == 0)
        continue;
      if (reason[variable] != NO_REASON && ((1u << (variableLevel[variable] & 31)) & levels)) {
        seen[variable] = 1;
        analyseStack.push_back(literals[k]);
        analyseClear.push_back(literals[k]);
      } else {
        for (size_t m = top; m < analyseClear.size(); ++m)
          seen[variableOf(analyseClear[m])] = 0;
        analyseClear.resize(top);
        return false;
      }
    }
  }
  return true;
}

void Solver::cancelUntil(int target)
{
  if (level() <= target)
    return;
  for (size_t k = trail.size(); k-- > (size_t)levelStart[target];) {
    int variable = variableOf(trail[k]);
    polarity[variable] = (uint8_t)(trail[k] & 1);
    assigned[variable] = UNASSIGNED;
    reason[variable] = NO_REASON;
    if (heapIndex[variable] < 0)
      heapInsert(variable);
  }
  trail.resize(levelStart[target]);
  head = trail.size();
  levelStart.resize(target);
}

// =============================================================================
// Activity
// =============================================================================

void Solver::bumpVariable(int variable)
{
  activity[variable] += variableIncrement;
  if (activity[variable] > 1e100) {
    for (double& value : activity)
      value *= 1e-100;
    variableIncrement *= 1e-100;
  }
  if (heapIndex[variable] >= 0)
    heapUp(heapIndex[variable]);
}

void Solver::bumpClause(Reference clause)
{
  float value = activityOf(clause) + (float)clauseIncrement;
  setActivity(clause, value);
  if (value > 1e20f) {
    for (Reference learntClause : learntClauses)
      setActivity(learntClause, activityOf(learntClause) * 1e-20f);
    clauseIncrement *= 1e-20;
  }
}

void Solver::heapUp(int position)
{
  int variable = heap[position];
  while (position > 0) {
    int parent = (position - 1) >> 1;
    if (!heapLess(variable, heap[parent]))
      break;
    heap[position] = heap[parent];
    heapIndex[heap[position]] = position;
    position = parent;
  }
  heap[position] = variable;
  heapIndex[variable] = position;
}

void Solver::heapDown(int position)
{
  int variable = heap[position];
  int count = (int)heap.size();
  for (;;) {
    int child = 2 * position + 1;
    if (child >= count)
      break;
    if (child + 1 < count && heapLess(heap[child + 1], heap[child]))
      ++child;
    if (!heapLess(heap[child], variable))
      break;
    heap[position] = heap[child];
    heapIndex[heap[position]] = position;
    position = child;
  }
  heap[position] = variable;
  heapIndex[variable] = position;
}

void Solver::heapInsert(int variable)
{
  heapIndex[variable] = (int)heap.size();
  heap.push_back(variable);
  heapUp(heapIndex[variable]);
}

int Solver::heapPop()
{
  int top = heap[0];
  heapIndex[top] = -1;
  int last = heap.back();
  heap.pop_back();
  if (!heap.empty()) {
    heap[0] = last;
    heapIndex[last] = 0;
    heapDown(0);
  }
  return top;
}

Literal Solver::pickBranch()
{
  while (!heap.empty()) {
    int variable = heapPop();
    if (assigned[variable] == UNASSIGNED)
      return 2 * variable + polarity[variable];
  }
  return -1;
}

// =============================================================================
// Learnt clause database
// =============================================================================

// Drops the less active half of the learnt clauses that are no reason and
// longer than two literals
void Solver::reduceLearnts()
{
  std::sort(learntClauses.begin(), learntClauses.end(), [this](Reference left, Reference right) {
    return activityOf(left) < activityOf(right);
  });
  size_t half = learntClauses.size() / 2;
  size_t kept = 0;
  bool removed = false;
  for (size_t k = 0; k < learntClauses.size(); ++k) {
    Reference clause = learntClauses[k];
    Literal first = literalsOf(clause)[0];
    bool locked = reason[variableOf(first)] == clause && literalValue(first) == 1;
    if (k < half && size(clause) > 2 && !locked) {
      arena[clause] |= 2u;
      removed = true;
    } else {
      learntClauses[kept++] = clause;
    }
  }
  learntClauses.resize(kept);
  if (!removed)
    return;
  for (size_t literal = 0; literal < 2 * assigned.size(); ++literal) {
    std::vector<Watcher>& list = watches[literal];
    list.erase(std::remove_if(list.begin(), list.end(),
                              [this](const Watcher& watcher) { return (arena[watcher.clause] & 2u) != 0; }),
               list.end());
  }
}

// =============================================================================
// Search
// =============================================================================

Answer Solver::solve(long conflictLimit)
{
  if (!ok)
    return Answer::Unsatisfiable;
  if (propagate() != NO_REASON) {
    ok = false;
    return Answer::Unsatisfiable;
  }
  heap.clear();
  for (int variable = 0; variable < (int)assigned.size(); ++variable) {
    heapIndex[variable] = -1;
    if (assigned[variable] == UNASSIGNED)
      heapInsert(variable);
  }
  learntLimit = std::max(2000.0, problemClauses.size() / 3.0);

  std::vector<Literal> learntClause;
  for (int restart = 0;; ++restart) {
    long budget = (long)(luby(restart) * RESTART_BASE);
    for (long local = 0;;) {
      Reference conflict = propagate();
      if (conflict != NO_REASON) {
        ++conflicts;
        ++local;
        if (level() == 0) {
          ok = false;
          return Answer::Unsatisfiable;
        }
        int backtrackLevel = 0;
        analyse(conflict, learntClause, backtrackLevel);
        cancelUntil(backtrackLevel);
        if (learntClause.size() == 1) {
          enqueue(learntClause[0], NO_REASON);
        } else {
          Reference clause = allocate(learntClause, true);
          learntClauses.push_back(clause);
          attach(clause);
          bumpClause(clause);
          enqueue(learntClause[0], clause);
        }
        variableIncrement /= VARIABLE_DECAY;
        clauseIncrement /= CLAUSE_DECAY;
        if (conflicts >= conflictLimit) {
          cancelUntil(0);
          return Answer::Unknown;
        }
        continue;
      }

      if (local >= budget) {
        cancelUntil(0);
        break;
      }
      if ((double)learntClauses.size() >= learntLimit + trail.size()) {
        reduceLearnts();
        learntLimit *= 1.1;
      }
      Literal next = pickBranch();
      if (next < 0) {
        model.assign(assigned.begin(), assigned.end());
        cancelUntil(0);
        return Answer::Satisfiable;
      }
      ++decisions;
      levelStart.push_back((int)trail.size());
      enqueue(next, NO_REASON);
    }
  }
}
