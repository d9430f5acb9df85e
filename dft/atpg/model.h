// =============================================================================
// model.h  Test model of the routed netlist
// =============================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

enum Op : uint8_t {
  OP_INPUT,
  OP_STATE,
  OP_MEMOUT,
  OP_CONST0,
  OP_CONST1,
  OP_BUF,
  OP_NOT,
  OP_AND,
  OP_NAND,
  OP_OR,
  OP_NOR,
  OP_XOR,
  OP_XNOR,
  OP_CAPTURE
};

enum Role : uint8_t {
  ROLE_DATA,
  ROLE_SCAN_ENABLE,
  ROLE_SCAN_IN,
  ROLE_CLOCK,
  ROLE_SCAN_OUT
};

enum Observe : uint8_t {
  OBSERVE_CAPTURE = 1,
  OBSERVE_MEMORY  = 2
};

constexpr uint8_t X = 2;

struct InputPort {
  int         node;
  Role        role;
  int         shiftValue;
  std::string name;
};

struct OutputPort {
  int         node;
  Role        role;
  std::string name;
};

struct Flop {
  int         state;
  int         next;
  int         enable;
  int         capture;
  std::string name;
};

struct Chain {
  int index;
  int scanIn;
  int scanOut;
  int length;
  int inversion;
};

struct Fault {
  int node;
  int value;
};

enum Preclass : uint8_t {
  PRECLASS_NONE,
  PRECLASS_TI,
  PRECLASS_UU,
  PRECLASS_UR,
  PRECLASS_AUSHIFT
};

// Two-port SRAM: read data registered on a read-clock edge with the read
// enable high, write on a write-clock edge under the bit mask
struct Memory {
  std::string      instance;
  int              words = 0;
  int              bits = 0;
  int              readClock = -1;
  int              readEnable = -1;
  int              writeClock = -1;
  int              writeEnable = -1;
  std::vector<int> readAddress;
  std::vector<int> writeAddress;
  std::vector<int> readData;
  std::vector<int> writeData;
  std::vector<int> writeMask;
};

// A capture node (enable ? next : state) is appended for every flop, so
// node ids from modelNodes up are the engine's own.
struct Model {
  std::string design;
  int modelNodes = 0;
  int nodes      = 0;
  int maxLevel   = 0;

  std::vector<uint8_t> op;
  std::vector<int>     faninStart;
  std::vector<int>     fanin;
  std::vector<int>     fanoutStart;
  std::vector<int>     fanout;
  std::vector<int>     level;
  std::vector<int>     order;

  std::vector<InputPort>   inputs;
  std::vector<OutputPort>  outputs;
  std::vector<int>         memoryInputs;
  std::vector<Flop>        flops;
  std::vector<Chain>       chains;
  std::vector<Fault>       faults;
  std::vector<uint8_t>     preclass;
  std::vector<int>         faultUnit;
  std::vector<std::string> units;
  std::vector<Memory>      memories;

  std::vector<uint8_t> observed;
  std::vector<int8_t>  inputRole;
  std::vector<uint8_t> testModeFanout;
  // Clock path: the fanout of the clock inputs, which feeds only the
  // enable networks and the SRAM clock pins
  std::vector<uint8_t> aliveNetwork;

  // Free sources of the capture model: data and scan-in inputs in record
  // order, then the flop states in flop order
  std::vector<int> freeSources;
  std::vector<int> freeIndex;

  int faninCount(int node) const { return faninStart[node + 1] - faninStart[node]; }
  const int* faninOf(int node) const { return fanin.data() + faninStart[node]; }
  bool isSource(int node) const { return op[node] <= OP_MEMOUT; }
};

// Exits with a message on any error of syntax or structure
void loadModel(const std::string& path, Model& model);

// Fanout, levels, observation points, test-mode cones and free sources of
// a model whose op and fanin tables are set; returns an error or ""
std::string connectModel(Model& model);
