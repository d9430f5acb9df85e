// =============================================================================
// chaintest.h  Sequential shift simulation of the chain test
// =============================================================================

#pragma once

#include <string>
#include <unordered_map>
#include <vector>

#include "model.h"

class ChainTest {
public:
  explicit ChainTest(const Model& model);

  // Good machine over three loads, recording every node for the first two
  void simulateGood();

  // Sets detected[i] for the faults caught at the first unload's strobes
  void simulateFaults(const std::vector<Fault>& faults, std::vector<uint8_t>& detected, int threads) const;

  int loopLength = 0;
  std::vector<std::string> unload1;
  std::vector<std::string> unload2;

  uint8_t sourceValue(int node, int cycle, const std::vector<uint8_t>& state) const;
  uint8_t goodAt(int cycle, int node) const { return trace[(size_t)cycle * model.nodes + node]; }

  // Nodes that can reach a strobe or a next state in shift mode, given the
  // shift-mode constants, and nodes that can change one of those constants
  std::vector<uint8_t> relevant;
  std::vector<uint8_t> unpruned;
  std::vector<uint8_t> shiftConstant;
  std::unordered_map<long, std::vector<int>> windowLeaves;

  // 0: pruned simulation, 1: plus the window inputs that the fault lets
  // through, 2: plus the inputs that its masking nodes let through,
  // 3: never activated in shift mode
  int pruning(const Fault& fault) const;
  void markExtra(const Fault& fault, std::vector<uint32_t>& extra, uint32_t epoch) const;

private:
  void findRelevant();
  void maskLeaves(int leaf, const std::vector<int>& free, const std::vector<uint8_t>& depends,
                  std::vector<uint8_t>& mask);
  bool windowStep(int root, const std::vector<uint8_t>& constant, std::vector<uint8_t>& masking,
                  std::vector<uint8_t>& windowInside);

  const Model& model;
  std::vector<int> chainOfInput;
  std::vector<int> flopOfState;
  std::vector<uint8_t> trace;
  std::vector<uint8_t> masking;
  std::vector<uint8_t> maskingCone;
  std::unordered_map<int, std::vector<int>> maskedBy;
};
