// =============================================================================
// sat_solver.h  Conflict-driven clause-learning SAT solver
// =============================================================================

#pragma once

#include <cstddef>
#include <cstdint>
#include <cstring>
#include <initializer_list>
#include <vector>

// A literal is 2 * variable + sign; sign 1 is the negation
using Literal = int;

inline Literal positive(int variable) { return 2 * variable; }
inline Literal negative(int variable) { return 2 * variable + 1; }
inline Literal negate(Literal literal) { return literal ^ 1; }
inline int variableOf(Literal literal) { return literal >> 1; }

enum class Answer { Satisfiable, Unsatisfiable, Unknown };

class Solver {
public:
  // Drops every variable and clause but keeps the memory for the next problem
  void clear();

  int newVariable();
  int variables() const { return (int)assigned.size(); }

  // Returns false once the clauses are found unsatisfiable at level 0
  bool addClause(const Literal* literals, size_t count);
  bool addClause(const std::vector<Literal>& literals) { return addClause(literals.data(), literals.size()); }
  bool addClause(std::initializer_list<Literal> literals) { return addClause(literals.begin(), literals.size()); }

  // Activity given before the search; the first decisions take the highest
  void bumpInitial(int variable, double amount);

  Answer solve(long conflictLimit);

  // Model after Satisfiable: 1 true, 0 false
  uint8_t value(int variable) const { return model[variable]; }
  uint8_t valueOf(Literal literal) const { return model[variableOf(literal)] ^ (literal & 1); }

  long conflicts = 0;
  long decisions = 0;
  long propagations = 0;

private:
  // Clause arena: header word (size << 2 | deleted << 1 | learnt), activity
  // word, literals
  using Reference = uint32_t;

  struct Watcher {
    Reference clause;
    Literal   blocker;
  };

  static constexpr uint8_t UNASSIGNED = 2;

  uint8_t literalValue(Literal literal) const
  {
    uint8_t v = assigned[variableOf(literal)];
    return v == UNASSIGNED ? UNASSIGNED : (uint8_t)(v ^ (literal & 1));
  }
  int size(Reference clause) const { return (int)(arena[clause] >> 2); }
  bool learnt(Reference clause) const { return arena[clause] & 1; }
  float activityOf(Reference clause) const
  {
    float value;
    std::memcpy(&value, &arena[clause + 1], sizeof value);
    return value;
  }
  void setActivity(Reference clause, float value) { std::memcpy(&arena[clause + 1], &value, sizeof value); }
  Literal* literalsOf(Reference clause) { return reinterpret_cast<Literal*>(&arena[clause + 2]); }

  Reference allocate(const std::vector<Literal>& literals, bool isLearnt);
  void attach(Reference clause);
  void enqueue(Literal literal, Reference reason);
  Reference propagate();
  void analyse(Reference conflict, std::vector<Literal>& learntClause, int& backtrackLevel);
  bool redundant(Literal literal, uint32_t levels);
  void cancelUntil(int level);
  Literal pickBranch();
  void reduceLearnts();
  void bumpVariable(int variable);
  void bumpClause(Reference clause);
  int level() const { return (int)levelStart.size(); }

  // Order heap keyed by activity
  bool heapLess(int a, int b) const { return activity[a] > activity[b]; }
  void heapUp(int position);
  void heapDown(int position);
  void heapInsert(int variable);
  int heapPop();

  std::vector<uint32_t> arena;
  std::vector<Reference> problemClauses;
  std::vector<Reference> learntClauses;
  std::vector<std::vector<Watcher>> watches;

  std::vector<uint8_t> assigned;
  std::vector<uint8_t> polarity;
  std::vector<int> variableLevel;
  std::vector<Reference> reason;
  std::vector<double> activity;
  std::vector<uint8_t> seen;
  std::vector<int> heap;
  std::vector<int> heapIndex;

  std::vector<Literal> trail;
  std::vector<int> levelStart;
  size_t head = 0;

  std::vector<Literal> incoming;
  std::vector<Literal> analyseStack;
  std::vector<Literal> analyseClear;
  std::vector<uint8_t> model;

  double variableIncrement = 1.0;
  double clauseIncrement = 1.0;
  double learntLimit = 0;
  bool ok = true;
};
