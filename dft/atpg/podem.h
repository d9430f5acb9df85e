// =============================================================================
// podem.h  PODEM test generation in the capture model
// =============================================================================

#pragma once

#include <cstdint>
#include <utility>
#include <vector>

#include "model.h"

// SCOAP measures of the capture model and reach of the free sources
struct Testability {
  std::vector<int>     cc0;
  std::vector<int>     cc1;
  std::vector<int>     co;
  std::vector<uint8_t> reach;
};

Testability computeTestability(const Model& model);

enum class Search { Detected, Untestable, Aborted };

class TestGenerator {
public:
  TestGenerator(const Model& model, const Testability& testability);

  // Searches for a test of one fault on top of the present assignment. A
  // found cube stays assigned, without the fault, for further faults.
  Search generate(int node, int stuck, int limit, bool memoryFree);

  // The same with the observation points given apart from the SRAM outputs,
  // and with goals (node and value) that the test must also meet
  Search generate(int node, int stuck, int limit, bool memoryFree, uint8_t observe,
                  const std::vector<std::pair<int, uint8_t>>* goals = nullptr);

  // Sets every listed node to its value on top of the present assignment.
  // Found decisions stay assigned; otherwise the assignment is restored.
  Search justify(const std::vector<std::pair<int, uint8_t>>& goals, int limit);

  // Clears every assignment
  void reset();

  uint8_t goodValue(int node) const { return good[node]; }

private:
  struct Change {
    int     node;
    uint8_t good;
    uint8_t bad;
  };

  struct Decision {
    int     node;
    uint8_t value;
    bool    flipped;
    size_t  mark;
  };

  struct Candidate {
    int     node;
    uint8_t value;
    int     cost;
  };

  void setNode(int node, uint8_t goodNew, uint8_t badNew);
  void schedule(int node);
  void propagate();
  void assign(int node, uint8_t value);
  void undo(size_t mark);
  Search search(int limit);
  int analyse(int& source, uint8_t& value);
  int analyseGoals(int& source, uint8_t& value);
  bool xPath(int gate);
  bool backtrace(int node, uint8_t value, int& source, uint8_t& sourceValue);
  void objectives(int gate, size_t& begin);

  bool isUnknown(int node) const { return good[node] == X || bad[node] == X; }
  bool isDifference(int node) const { return good[node] != X && bad[node] != X && good[node] != bad[node]; }
  bool isFree(int node) const
  {
    return model.freeIndex[node] >= 0 || (memoryFree && model.op[node] == OP_MEMOUT);
  }

  const Model& model;
  const Testability& testability;
  std::vector<uint8_t> good;
  std::vector<uint8_t> bad;
  std::vector<Change> trail;
  std::vector<Decision> decisions;
  std::vector<std::vector<int>> buckets;
  std::vector<uint8_t> queued;
  int pending = 0;
  int low = 0;

  int faultNode = -1;
  uint8_t faultValue = 0;
  bool memoryFree = false;
  uint8_t observeMask = OBSERVE_CAPTURE;
  uint8_t reachMask = 1;
  const std::vector<std::pair<int, uint8_t>>* goalList = nullptr;

  std::vector<uint32_t> seen;
  std::vector<uint32_t> xSeen;
  std::vector<uint32_t> traceSeen;
  uint32_t seenEpoch = 0;
  uint32_t xEpoch = 0;
  uint32_t traceEpoch = 0;
  std::vector<int> stack;
  std::vector<int> frontier;
  std::vector<Candidate> candidates;
};
