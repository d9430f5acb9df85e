# Manacor-DSU

Manacor-DSU is the decimal string unit of a sixteen-core server processor: one
flat hard macro on ASAP7, placed once beside each core's load-store unit. It
executes descriptors for packed and zoned decimal add, subtract, compare,
multiply, shift-and-round, numeric move and edit, streams two operands of up to
256 bytes from memory and writes one result stream with byte masks. It runs at
800 MHz with a 100 MHz scan shift mode, and holds six 128x64 two-port SRAMs
and about 27,000 standard cells at 16 digit lanes.

<img src="runs/layout_routed.png" alt="Routed layout of the macro" width="480">

The picture is the routed layout of release 1.2: the A and B stream
buffers' SRAM pairs on the north edge, each split around its line logic, the
result pair on the east edge below the keep-out, and the register file's
fenced region in the middle.

## Targets and results

This is release 1.2 of the macro, commit f369497. It is release 1.1
(commit c437cba) with one functional ECO, which removes the design's
reliance on SRAM read data holding while the read enable is low (Manacor-DSU
Specification, section SRAM reads). The ECO's RTL and bench changes are a
patch (eco/sram_read.patch) that make applies to a copy, and a scripted stage
adds them to release 1.1's routed database with every existing cell in
place. Every figure below is from its release run, `make signoff
SIGNOFF_ARGS=--release` on a clean clone of that commit (run 28 of
runs/runs.rst), which signs off release 1.1's database and the ECO's, each
with its own configuration. Timing is sign-off's, on its own extraction, in
the functional mode with 5 % OCV and the specification's uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off of the ECO's layout, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, own checks pass | `make signoff SIGNOFF_ARGS=--release` |
| Sign-off of release 1.1's layout, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS | `make signoff SIGNOFF_ARGS=--release` |
| SRAM reads without held data | bench passes with the strict SRAM model | 12 of 12 runs pass; release 1.1 fails 5 | sign-off bench and fault `release_1_1_reads` |
| ECO changes against release 1.1 | goals set from the plan | 266 cells added, 9 removed, 0 resized, 0 moved, 637 nets routed again | sign-off frozen and goals |
| Setup at SS 0.63 V 100 C, 800 MHz | slack >= 0 | +58.9 ps | sign-off slack |
| Hold at FF and at SS | slack >= 0 | +10.1 ps at FF, +23.7 ps at SS | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +5,349.5 ps, hold +10.1 ps | sign-off slack |
| Multiply-accumulate loop, setup at SS | reported | +103.7 ps over 68 endpoints | `make mac-loop-slack` |
| Outline | about 1.6:1, wide side horizontal | 143.64 x 91.26 um die, 1.574:1 | sign-off goals and placement |
| Utilization of the routed design | 50 % within two points | 51.5 % | sign-off placement, `check-floorplan-routed` |
| Static IR drop per rail, 3 mW per SRAM | <= 3 % (18.9 mV) | 0.43 % VSS, 0.46 % VDD | sign-off ir |
| Macro's share of the drop, chip feed | <= 2.0 %, leaving the chip 1.0 point | 1.26 % VSS, 1.01 % VDD | `make ir-chipfeed` (goal) |
| Spare cells for metal-only ECOs | about 1 % of cell area | 270 spares and 270 ties, 46.9 um2, 6 groups of 45, none used | `check-floorplan-routed` |
| Signal and supply layers | M1 to M7, M8 and M9 | as required | sign-off routing, `check-floorplan-routed` |
| Keep-out 15 x 15 um, north-east | no cells, no wires below M4 | 0 cells, 0 wires | `check-floorplan-routed` |
| Pin sides, SRAM orientation, register-file fence | as planned | all pass; LEF pins equal release 1.1's | `check-floorplan-routed` |
| Scan | 16 chains, full scan | 16 chains of 356 and 357 flops, flushed; 36 spare flops on none | `make sim-scan` |
| SLVT share of cells | <= 32 % | 1.7 % of 32,123 cells | `check-floorplan-routed` |
| ADD and SUB rate | >= 1.0 word a cycle | 1.000 | bench run `test=workload` |
| MOVE rate | >= 1.0 word a cycle | 1.000 | bench run `test=workload` |
| MUL of 15 by 15 digits | <= 40 cycles | 36 | bench run `test=workload` |
| Add latency, SRAM read to result write | <= 8 cycles | 8, packed, zoned and mixed | RTL assertion, every bench run |
| Coverage of lines and branches | >= 90 % | 99.6 %, 98.9 % | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; both survivors proved | sign-off mutants, `make mutant-proofs` |
| Cells at 16 lanes | about 48,000 planned, corrected to 26,000 | 27,071 synthesized | sign-off size; runs/synthesis.rst |
| Power on the workload at SS | reported | 52.19 mW, see below | sign-off power |

Against release 1.1 (run 26), setup lost 0.9 ps on the same worst path,
from the port `cpl_ready` to `u_seq.stores_done[4]`, because the port's
budget counts from the tree's mean arrival, which the ECO's new sinks moved.
Hold at FF gained 0.1 ps and hold at SS lost 0.1 ps, and the
multiply-accumulate loop is unchanged. The ECO's first timing read hold at FF
+7.3 ps on one of its own paths, and a timing round on sign-off's extraction
added one hold buffer (runs/sram_read_eco.rst).

Sign-off's power of 52.19 mW is 7.50 mW of standard cells and 44.69 mW of
SRAMs. The SRAM part adds two estimates: the kit's typical-only model of the
register file at the workload's activity (4.45 mW a memory, 26.68 mW for
six) and the specification's 3 mW a memory (18.0 mW), which sign-off adds
to each instance for the drop. The chip should budget 7.5 mW of logic and
the specification's 18 mW of SRAM, 25.5 mW a copy, since the kit's model
stands in for a memory whose power it does not describe. The drop counts
both SRAM parts and is pessimistic. The macro's share of the 3 % limit is
2.0 %, measured where a chip grid with straps 45.6 um apart crosses the
macro's M9 straps, and the chip's grid keeps at least 1.0 point up to the
macro's pins (doc/integration.rst, section Power).

## Hand-off views

`make views` writes the views of the release into build/views/ and prints
each one's sha256 checksum, which runs/release.rst lists for the release:

| View | File |
|---|---|
| GDS | dsu.gds |
| LEF | dsu.lef, also committed in views/ |
| Liberty at SS and at FF, functional mode | dsu_slow.lib and dsu_fast.lib, also committed in views/ |
| Liberty at SS and at FF, shift mode | dsu_shift_slow.lib and dsu_shift_fast.lib, also committed in views/ |
| final netlist | dsu.v |
| SPEF | dsu_slow.spef and dsu_fast.spef |
| SDC of the functional and the shift mode | dsu_func.sdc and dsu_shift.sdc |
| scan chain order | dsu_scan_chains.txt |

Sign-off compares the committed LEF and Liberty models with the ones just
built. The shift mode's models are libraries of their own with the same cell,
so the chip loads one model a mode. The integration notes
(doc/integration.rst) give the pins, clock, power, scan and known limits that
the chip needs, and how to rebuild each view.

## Status

The macro is signed off: `make signoff` rebuilds release 1.1 from a clean
checkout to GDS with its timing ECO and signs it off (signoff/dsu.toml),
applies the SRAM read ECO to its routed database with a timing round on
sign-off's extraction, and signs the result off with the ECO's own
configuration (signoff/dsu_sram_read.toml: the same locked limits, a
`[frozen]` table that starts from release 1.1's routed layout, and goals on
the ECO's changes). It then runs the project's own checks on the ECO's
layout and patched RTL (four-state, eight-lane and unit simulations with the
strict SRAM model, scan shift through every chain, floorplan, scan and
spare-cell targets of the routed layout, the equivalence proof of the final
netlist, and the multiply-accumulate loop slack) and the chip-feed
configuration, whose goal holds the macro's drop to its 2.0 % share. With
the release bars it also plants a fault for each of those checks in a copy
of the project and sees it fail, in both configurations. Nothing is pending
in signoff/.

Release 1.1 is commit c437cba and release 1.0 is commit 8d6b2a0. A clone
checked out at either commit rebuilds and signs it off with the same `make
signoff SIGNOFF_ARGS=--release`, with its own views and figures
(runs/release.rst). Release 1.1's database is also rebuilt and signed off by
every `make signoff` of this release, since the ECO starts from it. Release
1.1 relies on SRAM read data holding while the read enable is low, which the
kit's model of the memory does not give, so it is superseded. No tag marks
any release.

RTL freeze is declared at commit 924229f. The outline is frozen with it: a
die of 143.64 x 91.26 um and a core of 141.48 x 89.1 um, derived in the
specification's section Outline. Later RTL changes need a reason from a
report, a review or a failing test. A second review of the plan found six
cases (design review findings R14 to R19), of which two changed the RTL. The
decision on finding R13 then moved the MUL multiplier and product words and
the EDIT source words into the register file, and the review of that change
gave findings F1 to F5. The SRAM read finding S1 and the review of its
change (S2 to S6) came with release 1.2. Each finding has its test or run in
the design review.

Open, and listed where they are described: at 16 lanes register file
entries 13 to 15 have no use and stay unused (specification, section Register
file). Two sign-off mutants survive in the adder; each is proved equal to the
original adder in the context that the design reads it, and that context is
asserted in every simulation. The drop with a chip-grid feed and the SRAM
power are estimates, the chip's strap pitch is assumed, and the memory's read
behaviour is known only from the kit's behavioural model (integration notes,
section Known limits). The SRAM read ECO took no spare cell, and it rebuilds
the drain's read address beside the old one, since its cones are copied down
to registers (runs/sram_read_eco.rst). The metal-only procedure with the
spares is untried. The views
check clocks its partners at sign-off's mean arrival with an early side
scaled from the late one, which is an assumption about sign-off's reference
(runs/views_check.rst).

## Build and test

The test command, which continuous integration runs, is:

    make test

It runs the model's tests, the leaf units' tests, sign-off's lock, design,
bench, coverage and mutant checks of release 1.1's RTL and of the ECO's
patched RTL with the strict SRAM model, the proofs of the two surviving
adder mutants, synthesis and the layout flow through placement, the equivalence
proof of the placed netlist, sign-off's early check of the placed design in
both modes, and the floorplan check. `make signoff` runs both full sign-offs
and the ECO between them (36 minutes on 8 cores in run 28), and at its end `make
ir-chipfeed`, which runs sign-off's power, drop and goal checks with the chip
grid's feed points. `make eco-source` writes the patched copy of the RTL and
bench into build/eco/source, and `make flow-sram-read` runs the ECO stage.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF of
both modes, netlist, SPEF and SDC) into build/views/ with their checksums.
`make views-check` reads them back as the chip would and compares their port
slacks with sign-off's, and `make pin-table` writes the pin table of
doc/pins.rst from the LEF.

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
| tb/ | self-checking testbench and the behavioural models of the SRAM and clock gate, as of release 1.1 |
| eco/ | the SRAM read ECO's patch of the RTL, the bench and the strict SRAM model |
| tests/ | generated test cases, unit tests, four-state, eight-lane and scan runs |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout settings and hooks by stage, the timing ECO, the SRAM read ECO stage and the views |
| scripts/ | the project's own checks of the layout |
| signoff/ | sign-off configuration and locked limits |
| views/ | LEF and Liberty models at SS and FF of both modes, as `make views` writes them |
| runs/ | table and records of the layout and sign-off runs |
| tools/ | tool-specific rules, scripts and versions |
