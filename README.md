# Manacor-DSU

Manacor-DSU is the decimal string unit of a sixteen-core server processor: one
flat hard macro on ASAP7, placed once beside each core's load-store unit. It
executes descriptors for packed and zoned decimal add, subtract, compare,
multiply, shift-and-round, numeric move and edit, streams two operands of up to
256 bytes from memory and writes one result stream with byte masks. It runs at
800 MHz with a 100 MHz scan shift mode, and holds six 128x64 two-port SRAMs
and about 26,000 standard cells at 16 digit lanes.

<img src="runs/layout.png" alt="Placed layout of the macro" width="480">

The picture is the placed design of the layout flow: the A and B stream
buffers' SRAM pairs on the north edge, split around their line logic, the
result pair on the east edge below the keep-out, and the register file's fenced
region in the middle.

## Targets and results

Each figure names the commit of the design and the run that made it. Timing is
in the functional mode with 5 % OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 1.25 ns, slack >= 0 | +18.0 ps routed, flow's timer on extracted parasitics | layout flow, 924229f (runs/runs.rst, run 9) |
| Hold at FF | slack >= 0 | +5.0 ps routed, flow's timer | same |
| Placed setup at SS (trial netlist) | >= -62 ps | +6.8 ps | same, placed |
| Outline | about 1.6:1, wide side horizontal | 143.64 x 91.26 um die, 1.574:1 | same |
| Utilization of the routed design | 50 % within two points | 50.4 % | same |
| SLVT share of cells | <= 32 % | 0.9 % routed, 7.9 % placed | same; check-floorplan |
| Keep-out 15 x 15 um, north-east | no cells, no wires below M4 | 0 cells, 0 wires | check-floorplan |
| ADD and SUB rate | >= 1.0 word a cycle | 1.000 | bench run `test=workload`, 924229f |
| MOVE rate | >= 1.0 word a cycle | 1.000 | same |
| MUL of 15 by 15 digits | <= 40 cycles | 34 | same |
| Add latency, SRAM read to result write | <= 8 cycles | 8 | RTL assertion, every bench run |
| Cells at 16 lanes | about 48,000 planned, corrected to 26,000 | 25,973 | synthesis, 924229f (runs/synthesis.rst) |
| Equivalence, placed netlist to RTL | proved | EQUIVALENT | eqcheck job, 924229f |
| Static IR drop per rail | <= 3 % (18.9 mV) | not measured by sign-off yet | |
| Sign-off | SIGNOFF PASS | not run in full yet | |

## Status

Closed: the specification, the reference model, the complete RTL at 16 lanes,
the self-checking testbench (ten runs, all passing, with coverage and mutants
passing sign-off's bars), the constraints of both modes, and the layout flow
through routing and GDS with a designed floorplan, power grid, scan chains and
clock tree.

Open: the full sign-off run, the ECO stage, the hand-off views, the scan shift
simulation of the final netlist and the RTL freeze. The macro is not signed off.

## Build and test

The test command, which continuous integration runs, is:

    make test

It runs the model's tests, the leaf units' tests, sign-off's lock, design,
bench, coverage and mutant checks, synthesis and the layout flow through
placement, the equivalence proof of the placed netlist, sign-off's early check
of the placed design in both modes, and the floorplan check.

The project needs the installed `signoff` command, which is its sign-off;
OpenROAD-flow-scripts with the ASAP7 platform; Verilator, Yosys, OpenROAD and
KLayout; and Python 3 with pytest. Synthesis, place and route, simulation and
equivalence run on the tools listed in tools/README.rst, which also gives
their versions and which step each one runs.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review, integration notes |
| rtl/ | SystemVerilog of the macro, one module per file |
| model/ | reference model, its tests and the test-case generator |
| tb/ | self-checking testbench and the behavioural models of the SRAM and clock gate |
| tests/ | generated test cases, unit tests, four-state, eight-lane and scan runs |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout settings and hooks by stage |
| scripts/ | the project's own checks of the layout |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table and records of the layout runs |
| tools/ | tool-specific rules, scripts and versions |
