# Manacor-DSU

Manacor-DSU is the decimal string unit of a sixteen-core server processor: one
flat hard macro on ASAP7, placed once beside each core's load-store unit. It
executes descriptors for packed and zoned decimal add, subtract, compare,
multiply, shift-and-round, numeric move and edit, streams two operands of up to
256 bytes from memory and writes one result stream with byte masks. It runs at
800 MHz with a 100 MHz scan shift mode, and holds six 128x64 two-port SRAMs
and about 27,000 standard cells at 16 digit lanes.

<img src="runs/layout_routed.png" alt="Routed layout of the macro" width="480">

The picture is the routed layout that sign-off passed: the A and B stream
buffers' SRAM pairs on the north edge, each split around its line logic, the
result pair on the east edge below the keep-out, and the register file's
fenced region in the middle.

## Targets and results

Every figure below is from commit 7c1bebc, which holds the RTL freeze of
commit 924229f with the fixes of design review findings R14 and R15, as built
by `make signoff` on a clean clone of that commit: run 14 of runs/runs.rst,
whose report lines are in runs/signoff_final.rst. Sign-off run again on that
layout in the project's workspace (run 15), where its lock and record checks
can run too, gave the verdict in the first row. Timing is
sign-off's, on its own extraction, in the functional mode with 5 % OCV and the
specification's uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off of the level `dsu` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | `make signoff` |
| Setup at SS 0.63 V 100 C, 800 MHz | slack >= 0 | +59.5 ps | sign-off slack |
| Hold at FF and at SS | slack >= 0 | +6.0 ps at FF, +17.3 ps at SS | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +5,391 ps, hold +6.0 ps | sign-off slack |
| Multiply-accumulate loop, setup at SS | reported | +101.0 ps over 68 endpoints | `make mac-loop-slack` |
| Outline | about 1.6:1, wide side horizontal | 143.64 x 91.26 um die, 1.574:1 | sign-off placement |
| Utilization of the routed design | 50 % within two points | 51.5 % (49.7 % placed) | sign-off placement |
| Static IR drop per rail, 3 mW per SRAM | <= 3 % (18.9 mV) | 1.58 % VSS, 1.29 % VDD | sign-off ir |
| Signal and supply layers | M1 to M7, M8 and M9 | as required | sign-off routing, `check-floorplan-routed` |
| Keep-out 15 x 15 um, north-east | no cells, no wires below M4 | 0 cells, 0 wires | `check-floorplan-routed` |
| Pin sides, SRAM orientation, register-file fence | as planned | all pass | `check-floorplan-routed` |
| Scan | 16 chains, full scan | 16 chains of 353 and 354 flops, flushed | `make sim-scan` |
| SLVT share of cells | <= 32 % | 2.9 % of 32,558 cells | `check-floorplan-routed` |
| ADD and SUB rate | >= 1.0 word a cycle | 1.000 | bench run `test=workload` |
| MOVE rate | >= 1.0 word a cycle | 1.000 | bench run `test=workload` |
| MUL of 15 by 15 digits | <= 40 cycles | 34 | bench run `test=workload` |
| Add latency, SRAM read to result write | <= 8 cycles | 8, packed, zoned and mixed | RTL assertion, every bench run |
| Coverage of lines and branches | >= 90 % | 99.3 %, 99.0 % | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants |
| Cells at 16 lanes | about 48,000 planned, corrected to 26,000 | 27,146 synthesized | sign-off size; runs/synthesis.rst |
| Power on the workload at SS | reported | 52.6 mW, of which the SRAMs 44.7 mW | sign-off power |

The SRAM figures rest on the kit's typical-only model of the register file
and are estimates. Fed only where a chip grid with straps 45.6 um apart would
cross the macro's M9 pins, the static drop reads 2.90 % (runs/signoff_final.rst),
which leaves little of the 3 % for the chip's own grid.

## Status

The macro is signed off: `make signoff` rebuilds it from a clean checkout to
GDS, runs the ECO stage and the full sign-off in both modes, and then the
project's own checks (four-state simulation, eight-lane simulation, scan shift
through every chain, floorplan and scan targets of the routed layout, and the
multiply-accumulate loop slack). Nothing is pending in signoff/.

RTL freeze is declared at commit 924229f. The outline is frozen with it: a
die of 143.64 x 91.26 um and a core of 141.48 x 89.1 um, derived in the
specification's section Outline. Later RTL changes need a reason from a
report, a review or a failing test. A second review of the plan found six
cases (design review findings R14 to R19). Two of them changed the RTL on the
frozen outline: every descriptor with a destination now ends its store
stream, with a single zero-mask beat where it stores nothing, and zoned adds
now meet the eight-cycle latency. The other four were already handled by the
design, and the specifications now state them. Each has directed tests.

Open, and listed in the design review: the register file keeps the 16 entries
of the requirements, but only entries 1 to 9 are written (finding R13), which
waits for an architecture decision. Four sign-off mutants survive, two of
them in those entries; the reasons are in the specification's section Scan
and test. Hold at FF is +6.0 ps, kept at the ECO's margin of 5 ps, because a
margin of 10 ps took the utilization to 51.9 %, at the top of its window
(runs/review_fixes.rst).

## Build and test

The test command, which continuous integration runs, is:

    make test

It runs the model's tests, the leaf units' tests, sign-off's lock, design,
bench, coverage and mutant checks, synthesis and the layout flow through
placement, the equivalence proof of the placed netlist, sign-off's early check
of the placed design in both modes, and the floorplan check. `make signoff`
runs the full sign-off (about 25 minutes on 8 cores), and `make views` writes
the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC)
into build/views/.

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
| flow/ | layout settings and hooks by stage, the ECO stage and the views |
| scripts/ | the project's own checks of the layout |
| signoff/ | sign-off configuration and locked limits |
| runs/ | table and records of the layout and sign-off runs |
| tools/ | tool-specific rules, scripts and versions |
