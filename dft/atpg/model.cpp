// =============================================================================
// model.cpp  Model file reader and structural checks
// =============================================================================

#include "model.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

[[noreturn]] void fail(const std::string& path, long line, const std::string& text)
{
  if (line > 0)
    std::fprintf(stderr, "atpg: error: %s:%ld: %s\n", path.c_str(), line, text.c_str());
  else
    std::fprintf(stderr, "atpg: error: %s: %s\n", path.c_str(), text.c_str());
  std::exit(2);
}

bool parseInt(const std::string& text, long& value)
{
  if (text.empty())
    return false;
  char* end = nullptr;
  value = std::strtol(text.c_str(), &end, 10);
  return *end == '\0';
}

std::string joinFrom(const std::vector<std::string>& words, size_t first)
{
  std::string text;
  for (size_t i = first; i < words.size(); ++i) {
    if (i > first)
      text += ' ';
    text += words[i];
  }
  return text;
}

const std::unordered_map<std::string, Op> opNames = {
  {"INPUT", OP_INPUT}, {"STATE", OP_STATE}, {"MEMOUT", OP_MEMOUT},
  {"CONST0", OP_CONST0}, {"CONST1", OP_CONST1}, {"BUF", OP_BUF},
  {"NOT", OP_NOT}, {"AND", OP_AND}, {"NAND", OP_NAND}, {"OR", OP_OR},
  {"NOR", OP_NOR}, {"XOR", OP_XOR}, {"XNOR", OP_XNOR}};

struct RawFlop {
  long index, state, next, enable;
  std::string name;
  long line;
};

struct RawChain {
  long index, scanIn, scanOut, length, inversion;
  long line;
};

struct RawPort {
  long memory, bit, node;
  std::string role;
  long line;
};

const std::unordered_map<std::string, Preclass> preclassNames = {
  {"TI", PRECLASS_TI}, {"UU", PRECLASS_UU}, {"UR", PRECLASS_UR}, {"AUSHIFT", PRECLASS_AUSHIFT}};

}  // namespace

void loadModel(const std::string& path, Model& model)
{
  std::ifstream file(path);
  if (!file)
    fail(path, 0, "cannot open model file");

  std::vector<int8_t> nodeOp;
  std::vector<std::vector<int>> nodeFanin;
  std::vector<long> nodeLine;
  std::vector<RawFlop> rawFlops;
  std::vector<RawChain> rawChains;
  std::vector<long> faultLine;
  std::vector<std::pair<long, long>> faultRefs;
  std::vector<long> inputLines, outputLines, memoryLines;
  std::vector<std::pair<long, long>> preclassRefs;
  std::vector<long> preclassLines;
  std::vector<RawPort> rawPorts;
  std::unordered_map<std::string, int> unitIndex;
  bool haveModel = false;

  // Records
  std::string text;
  long lineNumber = 0;
  std::vector<std::string> words;
  while (std::getline(file, text)) {
    ++lineNumber;
    size_t hash = text.find('#');
    if (hash != std::string::npos)
      text.resize(hash);
    words.clear();
    std::istringstream stream(text);
    std::string word;
    while (stream >> word)
      words.push_back(word);
    if (words.empty())
      continue;

    const std::string& kind = words[0];
    long a = 0, b = 0, c = 0;
    auto number = [&](size_t i, long& value) {
      if (i >= words.size() || !parseInt(words[i], value))
        fail(path, lineNumber, "bad number in '" + kind + "' record");
    };

    if (kind == "model") {
      if (words.size() != 2 || haveModel)
        fail(path, lineNumber, "bad or repeated model record");
      model.design = words[1];
      haveModel = true;
    } else if (kind == "node") {
      if (words.size() < 3)
        fail(path, lineNumber, "short node record");
      number(1, a);
      if (a < 0 || a > 50000000)
        fail(path, lineNumber, "node id out of range");
      auto found = opNames.find(words[2]);
      if (found == opNames.end())
        fail(path, lineNumber, "unknown op '" + words[2] + "'");
      if ((size_t)a >= nodeOp.size()) {
        nodeOp.resize(a + 1, -1);
        nodeFanin.resize(a + 1);
        nodeLine.resize(a + 1, 0);
      }
      if (nodeOp[a] >= 0)
        fail(path, lineNumber, "node " + words[1] + " defined twice");
      Op op = found->second;
      nodeOp[a] = op;
      nodeLine[a] = lineNumber;
      for (size_t i = 3; i < words.size(); ++i) {
        number(i, b);
        if (b < 0 || b > 50000000)
          fail(path, lineNumber, "fanin id out of range");
        nodeFanin[a].push_back((int)b);
      }
      size_t count = nodeFanin[a].size();
      bool valid = true;
      if (op <= OP_CONST1)
        valid = count == 0;
      else if (op == OP_BUF || op == OP_NOT)
        valid = count == 1;
      else if (op == OP_XOR || op == OP_XNOR)
        valid = count >= 2;
      else
        valid = count >= 1;
      if (!valid)
        fail(path, lineNumber, "fanin count " + std::to_string(count) + " is not valid for " + words[2]);
    } else if (kind == "input") {
      if (words.size() < 5)
        fail(path, lineNumber, "short input record");
      number(1, a);
      InputPort port;
      port.node = (int)a;
      if (words[2] == "data")
        port.role = ROLE_DATA;
      else if (words[2] == "scan_enable")
        port.role = ROLE_SCAN_ENABLE;
      else if (words[2] == "scan_in")
        port.role = ROLE_SCAN_IN;
      else if (words[2] == "clock")
        port.role = ROLE_CLOCK;
      else
        fail(path, lineNumber, "unknown input role '" + words[2] + "'");
      if (words[3] == "0" || words[3] == "1")
        port.shiftValue = words[3][0] - '0';
      else if (words[3] == "-")
        port.shiftValue = -1;
      else
        fail(path, lineNumber, "bad shift value '" + words[3] + "'");
      if (port.shiftValue < 0 && port.role == ROLE_DATA)
        fail(path, lineNumber, "data input without a shift value");
      port.name = joinFrom(words, 4);
      model.inputs.push_back(port);
      inputLines.push_back(lineNumber);
    } else if (kind == "output") {
      if (words.size() < 4)
        fail(path, lineNumber, "short output record");
      number(1, a);
      OutputPort port;
      port.node = (int)a;
      if (words[2] == "data")
        port.role = ROLE_DATA;
      else if (words[2] == "scan_out")
        port.role = ROLE_SCAN_OUT;
      else
        fail(path, lineNumber, "unknown output role '" + words[2] + "'");
      port.name = joinFrom(words, 3);
      model.outputs.push_back(port);
      outputLines.push_back(lineNumber);
    } else if (kind == "memin") {
      if (words.size() < 3)
        fail(path, lineNumber, "short memin record");
      number(1, a);
      model.memoryInputs.push_back((int)a);
      memoryLines.push_back(lineNumber);
    } else if (kind == "flop") {
      if (words.size() < 6)
        fail(path, lineNumber, "short flop record");
      RawFlop flop;
      number(1, flop.index);
      number(2, flop.state);
      number(3, flop.next);
      number(4, flop.enable);
      flop.name = joinFrom(words, 5);
      flop.line = lineNumber;
      if (flop.index != (long)rawFlops.size())
        fail(path, lineNumber, "flop index out of order");
      rawFlops.push_back(flop);
    } else if (kind == "chain") {
      if (words.size() != 6)
        fail(path, lineNumber, "chain record needs five fields");
      RawChain chain;
      number(1, chain.index);
      number(2, chain.scanIn);
      number(3, chain.scanOut);
      number(4, chain.length);
      number(5, chain.inversion);
      chain.line = lineNumber;
      if (chain.length <= 0 || (chain.inversion != 0 && chain.inversion != 1))
        fail(path, lineNumber, "bad chain length or inversion");
      rawChains.push_back(chain);
    } else if (kind == "fault") {
      if (words.size() != 7)
        fail(path, lineNumber, "fault record needs six fields");
      number(1, a);
      number(2, b);
      if (words[3] != "0" && words[3] != "1")
        fail(path, lineNumber, "bad stuck value");
      c = words[3][0] - '0';
      if (a < 0 || a > 50000000)
        fail(path, lineNumber, "fault id out of range");
      if ((size_t)a >= faultRefs.size()) {
        faultRefs.resize(a + 1, {-1, -1});
        faultLine.resize(a + 1, 0);
      }
      if (faultLine[a] != 0)
        fail(path, lineNumber, "fault " + words[1] + " defined twice");
      faultRefs[a] = {b, c};
      faultLine[a] = lineNumber;
      if ((size_t)a >= model.faultUnit.size())
        model.faultUnit.resize(a + 1, -1);
      auto unit = unitIndex.emplace(words[6], (int)model.units.size());
      if (unit.second)
        model.units.push_back(words[6]);
      model.faultUnit[a] = unit.first->second;
    } else if (kind == "preclass") {
      if (words.size() != 4)
        fail(path, lineNumber, "preclass record needs three fields");
      number(1, a);
      auto found = preclassNames.find(words[2]);
      if (found == preclassNames.end())
        fail(path, lineNumber, "unknown preclass '" + words[2] + "'");
      preclassRefs.push_back({a, found->second});
      preclassLines.push_back(lineNumber);
    } else if (kind == "memory") {
      if (words.size() != 5)
        fail(path, lineNumber, "memory record needs four fields");
      number(1, a);
      number(3, b);
      number(4, c);
      if (a != (long)model.memories.size())
        fail(path, lineNumber, "memory index out of order");
      if (b < 2 || b > (1L << 20) || c < 1 || c > 4096)
        fail(path, lineNumber, "bad memory size");
      Memory memory;
      memory.instance = words[2];
      memory.words = (int)b;
      memory.bits = (int)c;
      model.memories.push_back(memory);
    } else if (kind == "memport") {
      if (words.size() != 5)
        fail(path, lineNumber, "memport record needs four fields");
      RawPort port;
      number(1, port.memory);
      port.role = words[2];
      number(3, port.bit);
      number(4, port.node);
      port.line = lineNumber;
      rawPorts.push_back(port);
    } else {
      fail(path, lineNumber, "unknown record '" + kind + "'");
    }
  }
  if (!haveModel)
    fail(path, 0, "no model record");

  // Node table
  const int count = (int)nodeOp.size();
  for (int n = 0; n < count; ++n)
    if (nodeOp[n] < 0)
      fail(path, 0, "node " + std::to_string(n) + " is not defined");
  for (int n = 0; n < count; ++n)
    for (int source : nodeFanin[n])
      if (source >= count)
        fail(path, nodeLine[n], "fanin " + std::to_string(source) + " is not defined");
  auto checkNode = [&](long node, long line) {
    if (node < 0 || node >= count)
      fail(path, line, "node " + std::to_string(node) + " is not defined");
  };

  // Ports and flops
  model.inputRole.assign(count, -1);
  for (size_t i = 0; i < model.inputs.size(); ++i) {
    const InputPort& port = model.inputs[i];
    checkNode(port.node, inputLines[i]);
    if (nodeOp[port.node] != OP_INPUT)
      fail(path, inputLines[i], "input record on a node that is not INPUT");
    if (model.inputRole[port.node] >= 0)
      fail(path, inputLines[i], "INPUT node in two input records");
    model.inputRole[port.node] = port.role;
  }
  for (int n = 0; n < count; ++n)
    if (nodeOp[n] == OP_INPUT && model.inputRole[n] < 0)
      fail(path, nodeLine[n], "INPUT node " + std::to_string(n) + " has no input record");
  for (size_t i = 0; i < model.outputs.size(); ++i)
    checkNode(model.outputs[i].node, outputLines[i]);
  for (size_t i = 0; i < model.memoryInputs.size(); ++i)
    checkNode(model.memoryInputs[i], memoryLines[i]);

  std::vector<int> stateFlop(count, -1);
  for (const RawFlop& raw : rawFlops) {
    checkNode(raw.state, raw.line);
    checkNode(raw.next, raw.line);
    checkNode(raw.enable, raw.line);
    if (nodeOp[raw.state] != OP_STATE)
      fail(path, raw.line, "flop state node is not STATE");
    if (stateFlop[raw.state] >= 0)
      fail(path, raw.line, "STATE node in two flop records");
    stateFlop[raw.state] = (int)raw.index;
    Flop flop;
    flop.state = (int)raw.state;
    flop.next = (int)raw.next;
    flop.enable = (int)raw.enable;
    flop.capture = count + (int)raw.index;
    flop.name = raw.name;
    model.flops.push_back(flop);
  }
  for (int n = 0; n < count; ++n)
    if (nodeOp[n] == OP_STATE && stateFlop[n] < 0)
      fail(path, nodeLine[n], "STATE node " + std::to_string(n) + " has no flop record");

  // Chains
  std::vector<bool> chainSeen(rawChains.size(), false);
  for (const RawChain& raw : rawChains) {
    if (raw.index < 0 || raw.index >= (long)rawChains.size() || chainSeen[raw.index])
      fail(path, raw.line, "chain index out of range or repeated");
    chainSeen[raw.index] = true;
    Chain chain{(int)raw.index, -1, -1, (int)raw.length, (int)raw.inversion};
    for (size_t i = 0; i < model.inputs.size(); ++i)
      if (model.inputs[i].node == raw.scanIn && model.inputs[i].role == ROLE_SCAN_IN)
        chain.scanIn = (int)i;
    for (size_t i = 0; i < model.outputs.size(); ++i)
      if (model.outputs[i].node == raw.scanOut && model.outputs[i].role == ROLE_SCAN_OUT)
        chain.scanOut = (int)i;
    if (chain.scanIn < 0 || chain.scanOut < 0)
      fail(path, raw.line, "chain scan-in or scan-out is not a scan port record");
    model.chains.push_back(chain);
  }
  std::sort(model.chains.begin(), model.chains.end(),
            [](const Chain& left, const Chain& right) { return left.index < right.index; });

  // Faults
  for (size_t i = 0; i < faultRefs.size(); ++i) {
    if (faultLine[i] == 0)
      fail(path, 0, "fault id " + std::to_string(i) + " is missing");
    checkNode(faultRefs[i].first, faultLine[i]);
    model.faults.push_back({(int)faultRefs[i].first, (int)faultRefs[i].second});
  }

  // Preclasses
  model.preclass.assign(model.faults.size(), PRECLASS_NONE);
  for (size_t i = 0; i < preclassRefs.size(); ++i) {
    long fault = preclassRefs[i].first;
    if (fault < 0 || fault >= (long)model.faults.size())
      fail(path, preclassLines[i], "preclass of an undefined fault");
    if (model.preclass[fault] != PRECLASS_NONE)
      fail(path, preclassLines[i], "fault " + std::to_string(fault) + " preclassed twice");
    model.preclass[fault] = (uint8_t)preclassRefs[i].second;
  }

  // Memory ports
  std::vector<uint8_t> isMemoryInput(count, 0);
  for (int node : model.memoryInputs)
    isMemoryInput[node] = 1;
  std::vector<uint8_t> portUsed(count, 0);
  for (const RawPort& raw : rawPorts) {
    if (raw.memory < 0 || raw.memory >= (long)model.memories.size())
      fail(path, raw.line, "memport of an undefined memory");
    checkNode(raw.node, raw.line);
    Memory& memory = model.memories[raw.memory];
    int addressBits = 0;
    while ((1L << addressBits) < memory.words)
      ++addressBits;
    int* single = nullptr;
    std::vector<int>* vector = nullptr;
    int width = 1;
    if (raw.role == "rclk")
      single = &memory.readClock;
    else if (raw.role == "ren")
      single = &memory.readEnable;
    else if (raw.role == "wclk")
      single = &memory.writeClock;
    else if (raw.role == "wen")
      single = &memory.writeEnable;
    else if (raw.role == "raddr")
      vector = &memory.readAddress, width = addressBits;
    else if (raw.role == "waddr")
      vector = &memory.writeAddress, width = addressBits;
    else if (raw.role == "rdata")
      vector = &memory.readData, width = memory.bits;
    else if (raw.role == "wdata")
      vector = &memory.writeData, width = memory.bits;
    else if (raw.role == "wmask")
      vector = &memory.writeMask, width = memory.bits;
    else
      fail(path, raw.line, "unknown memory port role '" + raw.role + "'");
    if (raw.bit < 0 || raw.bit >= width)
      fail(path, raw.line, "memory port bit out of range");
    if (raw.role == "rdata") {
      if (nodeOp[raw.node] != OP_MEMOUT)
        fail(path, raw.line, "rdata node is not MEMOUT");
      if (portUsed[raw.node])
        fail(path, raw.line, "MEMOUT node on two rdata ports");
      portUsed[raw.node] = 1;
    } else if (!isMemoryInput[raw.node]) {
      fail(path, raw.line, "memory input port on a node without a memin record");
    }
    int* slot = single;
    if (vector) {
      if (vector->empty())
        vector->assign(width, -1);
      slot = &(*vector)[raw.bit];
    }
    if (*slot >= 0)
      fail(path, raw.line, "memory port " + raw.role + " bit " + std::to_string(raw.bit) + " given twice");
    *slot = (int)raw.node;
  }
  for (const Memory& memory : model.memories) {
    bool complete = memory.readClock >= 0 && memory.readEnable >= 0 && memory.writeClock >= 0 &&
                    memory.writeEnable >= 0;
    for (const std::vector<int>* vector : {&memory.readAddress, &memory.writeAddress, &memory.readData,
                                           &memory.writeData, &memory.writeMask})
      complete = complete && !vector->empty() &&
                 std::find(vector->begin(), vector->end(), -1) == vector->end();
    if (!complete)
      fail(path, 0, "memory " + memory.instance + " lacks port records");
  }

  // Capture nodes and connectivity
  const int flopCount = (int)model.flops.size();
  model.modelNodes = count;
  model.nodes = count + flopCount;
  model.op.resize(model.nodes);
  model.faninStart.assign(model.nodes + 1, 0);
  for (int n = 0; n < count; ++n) {
    model.op[n] = (uint8_t)nodeOp[n];
    model.faninStart[n + 1] = model.faninStart[n] + (int)nodeFanin[n].size();
  }
  for (int f = 0; f < flopCount; ++f) {
    model.op[count + f] = OP_CAPTURE;
    model.faninStart[count + f + 1] = model.faninStart[count + f] + 3;
  }
  model.fanin.resize(model.faninStart[model.nodes]);
  for (int n = 0; n < count; ++n)
    std::copy(nodeFanin[n].begin(), nodeFanin[n].end(), model.fanin.begin() + model.faninStart[n]);
  for (int f = 0; f < flopCount; ++f) {
    int* in = model.fanin.data() + model.faninStart[count + f];
    in[0] = model.flops[f].enable;
    in[1] = model.flops[f].next;
    in[2] = model.flops[f].state;
  }
  model.inputRole.resize(model.nodes, -1);
  nodeFanin.clear();
  nodeFanin.shrink_to_fit();

  std::string error = connectModel(model);
  if (!error.empty())
    fail(path, 0, error);
}

std::string connectModel(Model& model)
{
  std::vector<int> fanoutCount(model.nodes + 1, 0);
  for (int source : model.fanin)
    ++fanoutCount[source + 1];
  model.fanoutStart.assign(model.nodes + 1, 0);
  for (int n = 0; n < model.nodes; ++n)
    model.fanoutStart[n + 1] = model.fanoutStart[n] + fanoutCount[n + 1];
  model.fanout.resize(model.fanin.size());
  std::vector<int> fill(model.fanoutStart.begin(), model.fanoutStart.end() - 1);
  for (int n = 0; n < model.nodes; ++n)
    for (int i = model.faninStart[n]; i < model.faninStart[n + 1]; ++i)
      model.fanout[fill[model.fanin[i]]++] = n;

  // Levels
  std::vector<int> pending(model.nodes);
  model.level.assign(model.nodes, 0);
  model.order.clear();
  model.order.reserve(model.nodes);
  for (int n = 0; n < model.nodes; ++n) {
    pending[n] = model.faninCount(n);
    if (pending[n] == 0)
      model.order.push_back(n);
  }
  for (size_t head = 0; head < model.order.size(); ++head) {
    int n = model.order[head];
    for (int i = model.fanoutStart[n]; i < model.fanoutStart[n + 1]; ++i) {
      int next = model.fanout[i];
      model.level[next] = std::max(model.level[next], model.level[n] + 1);
      if (--pending[next] == 0)
        model.order.push_back(next);
    }
  }
  if ((int)model.order.size() != model.nodes) {
    // Every unplaced node has an unplaced fanin, so walking fanins closes a loop
    int start = -1;
    for (int n = 0; n < model.nodes && start < 0; ++n)
      if (pending[n] > 0)
        start = n;
    std::vector<int> seen(model.nodes, -1);
    std::vector<int> walk;
    int n = start;
    while (seen[n] < 0) {
      seen[n] = (int)walk.size();
      walk.push_back(n);
      int step = -1;
      for (int i = model.faninStart[n]; i < model.faninStart[n + 1]; ++i)
        if (pending[model.fanin[i]] > 0)
          step = model.fanin[i];
      n = step;
    }
    std::string loop;
    for (size_t i = seen[n]; i < walk.size(); ++i)
      loop += " " + std::to_string(walk[i]);
    return "combinational loop through nodes" + loop;
  }
  model.maxLevel = 0;
  for (int n = 0; n < model.nodes; ++n)
    model.maxLevel = std::max(model.maxLevel, model.level[n]);

  // Observation points
  model.observed.assign(model.nodes, 0);
  for (const OutputPort& port : model.outputs)
    model.observed[port.node] |= OBSERVE_CAPTURE;
  for (const Flop& flop : model.flops)
    model.observed[flop.capture] |= OBSERVE_CAPTURE;
  for (int node : model.memoryInputs)
    model.observed[node] |= OBSERVE_MEMORY;

  // Fanout of scan enable and clock
  model.testModeFanout.assign(model.nodes, 0);
  model.aliveNetwork.assign(model.nodes, 0);
  for (int n : model.order) {
    int role = model.inputRole[n];
    if (model.op[n] == OP_INPUT && (role == ROLE_SCAN_ENABLE || role == ROLE_CLOCK))
      model.testModeFanout[n] = 1;
    if (model.op[n] == OP_INPUT && role == ROLE_CLOCK)
      model.aliveNetwork[n] = 1;
    for (int i = model.fanoutStart[n]; i < model.fanoutStart[n + 1]; ++i) {
      model.testModeFanout[model.fanout[i]] |= model.testModeFanout[n];
      model.aliveNetwork[model.fanout[i]] |= model.aliveNetwork[n];
    }
  }

  // Free sources
  model.freeIndex.assign(model.nodes, -1);
  model.freeSources.clear();
  for (const InputPort& port : model.inputs)
    if (port.role == ROLE_DATA || port.role == ROLE_SCAN_IN) {
      model.freeIndex[port.node] = (int)model.freeSources.size();
      model.freeSources.push_back(port.node);
    }
  for (const Flop& flop : model.flops) {
    model.freeIndex[flop.state] = (int)model.freeSources.size();
    model.freeSources.push_back(flop.state);
  }
  return "";
}
