// =============================================================================
// sat.h  SAT-based test generation in the capture model
// =============================================================================

#pragma once

#include <cstdint>
#include <utility>
#include <vector>

#include "model.h"
#include "podem.h"
#include "sat_solver.h"

// Result of the search for one fault in the two modes
struct SatResult {
  Search normal = Search::Aborted;
  Search memory = Search::Aborted;
  bool searched = false;
  std::vector<std::pair<int, uint8_t>> cube;
};

class SatGenerator {
public:
  explicit SatGenerator(const Model& model);

  // One fault, from scratch. With memoryFree the SRAM outputs are free
  // inputs and the SRAM inputs are observed.
  Search generate(int node, int stuck, bool memoryFree, long conflictLimit);

  // After Detected: the free sources that the detection needs, with values
  const std::vector<std::pair<int, uint8_t>>& cube() const { return cubeValues; }

  long conflicts = 0;
  int regionNodes = 0;
  int coneNodes = 0;
  // Satisfying assignments that the three-valued simulation did not confirm
  int mismatches = 0;

private:
  // Literal pair per node: 'is 1' and 'is 0'. A node that no X source
  // reaches has zero = !one; X is both false.
  struct Rails {
    Literal one;
    Literal zero;
  };

  bool binary(const Rails& rails) const { return rails.zero == negate(rails.one); }

  Literal andOf(Literal* inputs, int count);
  Literal orOf(Literal* inputs, int count);
  Literal xorOf(Literal a, Literal b);
  Literal muxOf(Literal select, Literal high, Literal low);
  Literal and2(Literal a, Literal b);
  Literal or2(Literal a, Literal b);
  Rails encodeGate(int node, bool faulty);
  Rails encodeSource(int node);
  Rails railsOf(int node, bool faulty) const
  {
    return faulty && coneStamp[node] == epoch ? bad[node] : good[node];
  }
  uint8_t valueOf(int node, bool faulty) const
  {
    return faulty && coneStamp[node] == epoch ? badValue[node] : goodValue[node];
  }
  void need(int node, bool faulty)
  {
    required[node] |= faulty && coneStamp[node] == epoch ? 2 : 1;
  }

  void buildRegion(int site);
  bool confirm(int site, int stuck);
  void justify(int site, int observedNode);
  void justifyGate(int node, bool faulty);

  const Model& model;
  Solver solver;
  bool memoryFree = false;
  uint8_t observeMask = OBSERVE_CAPTURE;

  // Nodes with a structural path to an observed node, by mode
  std::vector<uint8_t> observable[2];

  std::vector<uint32_t> coneStamp;
  std::vector<uint32_t> regionStamp;
  uint32_t epoch = 0;
  std::vector<int> cone;
  std::vector<int> region;
  std::vector<int> stack;

  std::vector<Rails> good;
  std::vector<Rails> bad;
  std::vector<Literal> difference;
  std::vector<Literal> ones;
  std::vector<Literal> zeros;
  std::vector<Literal> clause;

  std::vector<uint8_t> goodValue;
  std::vector<uint8_t> badValue;
  std::vector<uint8_t> required;
  std::vector<std::pair<int, uint8_t>> cubeValues;
};
