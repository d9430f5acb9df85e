# Manacor-DSU

Manacor-DSU is the decimal string unit of a sixteen-core server processor: one
flat hard macro on ASAP7, placed once beside each core's load-store unit. It
executes descriptors for packed and zoned decimal add, subtract, compare,
multiply, shift-and-round, numeric move and edit, streams two operands of up to
256 bytes from memory and writes one result stream with byte masks. It runs at
800 MHz or, as a faster grade of the same layout, at 900 MHz, with a 100 MHz
scan shift mode, and holds six 128x64 two-port SRAMs and about 27,000
standard cells at 16 digit lanes.

<img src="runs/layout_routed.png" alt="Routed layout of the macro" width="480">

The picture is the routed layout of release 1.3: the A and B stream
buffers' SRAM pairs on the north edge, each split around its line logic, the
result pair on the east edge below the keep-out, and the register file's
fenced region in the middle.

## Targets and results

This is release 1.3 of the macro, commit f958f63. It adds a 900 MHz speed grade to the
800 MHz of the requirements: one layout, built at the 900 MHz grade's period
of 1.111 ns, is signed off at both grades, with the same outline, pin sides,
memories, grid and port budgets in picoseconds as release 1.2. Release 1.2's
SRAM read change is now part of the RTL, with a fix found by this release's
design review (findings G1 and G2): an empty job's result lines are freed
with its store beat, and each result SRAM is written only when its mask
enables a bit. The figures below are from run 30 of runs/runs.rst, `make
signoff SIGNOFF_ARGS=--release` on a clean clone of that commit, which signed
off both grades under the release bars and passed the project's own checks;
run 29, the workspace run with `--record`, gave the same figures and views. Timing is sign-off's, on its own extraction,
in the functional mode with 5 % OCV and the specification's uncertainty.

| Target | Limit | 900 MHz | 800 MHz | Release 1.2, 800 MHz | Source |
|---|---|---|---|---|---|
| Sign-off under the release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `make signoff SIGNOFF_ARGS=--release` |
| Setup at SS 0.63 V 100 C | slack >= 0 | +40.4 ps | +179.4 ps | +58.9 ps | sign-off slack |
| Hold at FF and at SS | slack >= 0 | +10.2 ps, +24.8 ps | +10.2 ps, +24.8 ps | +10.1 ps, +23.7 ps | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +5,451.6 ps, hold +10.2 ps | the same | +5,349.5 ps, +10.1 ps | sign-off slack |
| Multiply-accumulate loop, setup at SS | reported | +74.6 ps | +213.6 ps | +103.7 ps | `make mac-loop-slack` |
| Power on the workload at SS | reported | 56.35 mW | 52.22 mW | 52.19 mW | sign-off power |
| Leakage at SS | reported | 1.021 mW | 1.021 mW | 1.011 mW | sign-off power |
| SLVT share of cells | <= 32 % | 1.7 % (547 of 31,904) | the same layout | 1.7 % (539 of 32,123) | `make vt-mix`, `check-floorplan-routed` |
| Cells | about 26,000 at 16 lanes | 27,439 synthesized | the same layout | 27,071 | synthesis; sign-off size |
| Utilization of the routed design | 50 % within two points | 51.4 % | the same layout | 51.5 % | `check-floorplan-routed` |
| Static IR drop per rail, 3 mW per SRAM | <= 3 % (18.9 mV) | 0.63 % VDD, 0.46 % VSS | 0.56 %, 0.43 % | 0.46 %, 0.43 % | sign-off ir |
| Macro's share of the drop, chip feed | <= 2.0 % | 1.35 % VSS, 1.08 % VDD | not run, at less power | 1.26 %, 1.01 % | `make ir-chipfeed` (goal) |
| ADD and SUB, MOVE rate | >= 1.0 word a cycle | 1.000, 1.000 | 1.000, 1.000 | 1.000, 1.000 | bench run `test=workload` |
| MUL of 15 by 15 digits | <= 40 cycles | 36 | 36 | 36 | bench run `test=workload` |
| Add latency, SRAM read to result write | <= 8 cycles | 8 | 8 | 8 | RTL assertion, every bench run |
| Bench with the strict SRAM model | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | sign-off bench; faults `release_1_1_reads`, `release_1_2_freeing`, `write_enable_shared` |
| Coverage of lines and branches | >= 90 % | 99.6 %, 98.9 % | the same RTL | 99.6 %, 98.9 % | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; both survivors proved | the same RTL | the same | sign-off mutants, `make mutant-proofs` |
| Outline | about 1.6:1, wide side horizontal | 143.64 x 91.26 um die, 1.574:1 | the same | the same | sign-off goals and placement |
| Keep-out, pin sides, SRAM orientation, register-file fence, spare groups | as planned | all pass | the same layout | all pass | `check-floorplan-routed` |
| Scan | 16 chains, full scan | 16 chains of 356 and 357 flops, flushed | the same layout | the same | `make sim-scan` |
| Signal and supply layers | M1 to M7, M8 and M9 | as required | the same layout | the same | sign-off routing |

The release 1.2 column is run 28, its release run. At 900 MHz the worst path
is the port `cpl_ready` into the sequencer, whose budget outside the macro
stays 680 ps, so the shorter period comes off the macro's side in full
(specification, section Timing budgets). No class of path needed a change of
the RTL at 1.111 ns once synthesis and the layout aimed at that period; the
path classes of release 1.2's layout timed at 1.111 ns, and of this layout
at each stage, are in runs/grade_900.rst. SLVT is kept only on cells whose
paths would fall under 60 ps of setup slack without it: 379 of the 547 sit
on the adder's word carry (runs/layout_vt.png).

Sign-off's power at 900 MHz is 8.42 mW of standard cells and 47.93 mW of
SRAMs, and at 800 MHz 7.52 mW and 44.71 mW. The SRAM part adds two
estimates: the kit's typical-only model of the register file at the
workload's activity and the specification's 3 mW a memory (18.0 mW), which
sign-off adds to each instance for the drop. The chip should budget the
standard cells and the specification's 18 mW of SRAM, 26.4 mW a copy at
900 MHz and 25.5 mW at 800 MHz, since the kit's model stands in for a memory
whose power it does not describe (doc/integration.rst, section Supply).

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
built, in both grades' configurations. One set of Liberty models serves both
grades, because a model's arcs do not depend on the clock's period; the
functional SDC view carries the 900 MHz grade's period, and a chip at
800 MHz sets its own. The shift mode's models are libraries of their own
with the same cell, so the chip loads one model a mode. The LEF keeps the
outline, pin sides and layers of release 1.2, but 585 of its 608 pin
sections moved along their edges, since the placer sets them on every build
(doc/pins.rst), so a chip that placed release 1.2 must route to the new pin
places. The integration notes (doc/integration.rst) give the pins,
clock, power, scan and known limits that the chip needs, and how to rebuild
each view.

## Status

Both grades are signed off on one layout: `make signoff` rebuilds the layout
from a clean checkout to GDS at 1.111 ns, runs the timing ECO on sign-off's
extraction (with the threshold-voltage step), writes the views, and signs
the layout off at 900 MHz (signoff/dsu_900.toml, with the locked limits of
that grade) and at 800 MHz (signoff/dsu.toml, the requirements' limits).
Both include signoff/dsu_layout.toml, which names the layout, the views and
the faults. It then runs the project's own checks on the same layout
(four-state, eight-lane and unit simulations, scan shift through every
chain, the floorplan, scan and spare-cell targets of the routed layout, the
equivalence proof of the final netlist, and the multiply-accumulate loop
slack at both periods) and the chip-feed configuration at the 900 MHz
grade's power, whose goal holds the macro's drop to its 2.0 % share. With
the release bars it also plants a fault for each of those checks in a copy
of the project and sees it fail, in both configurations. Nothing is pending
in signoff/.

Release 1.2 is commit f369497, release 1.1 commit c437cba and release 1.0
commit 8d6b2a0. A clone checked out at any of them rebuilds and signs off
that release with `make signoff SIGNOFF_ARGS=--release`, with its own views
and figures (runs/release.rst). Release 1.2 applies its SRAM read ECO to a
copy of release 1.1's RTL and bench, so its own tb/ holds release 1.1's
bench. Run beside today's locked files, its lock check fails on 3 of 5
locked files: tb/dsu_tb.sv and tb/models/fakeregfile_128x64.sv, which the
lock now holds as release 1.2's patched bench, and
signoff/dsu_900.limits.toml, which it predates. Release 1.2 carries the
fault of finding G1, which corrupts a store beat at a full result buffer
under a store pause, so it is superseded by release 1.3. No tag marks any
release.

RTL freeze is declared at commit 924229f. The outline is frozen with it: a
die of 143.64 x 91.26 um and a core of 141.48 x 89.1 um, derived in the
specification's section Outline. Later RTL changes need a reason from a
report, a review or a failing test. A second review of the plan found six
cases (design review findings R14 to R19), of which two changed the RTL. The
decision on finding R13 then moved the MUL multiplier and product words and
the EDIT source words into the register file, and the review of that change
gave findings F1 to F5. The SRAM read finding S1 and the review of its
change (S2 to S6) came with release 1.2, and the review of release 1.3's RTL
gave G1 to G9. Each finding has its test or run in the design review.

Open, and listed where they are described: at 16 lanes register file
entries 13 to 15 have no use and stay unused (specification, section Register
file). Two sign-off mutants survive in the adder; each is proved equal to the
original adder in the context that the design reads it, and that context is
asserted in every simulation. Release 1.2's freeing is caught by one bench
run only, and a reset with an empty beat held and a second 17-line empty
beat were run only in the review (design review, G6 and G9). The drop with a
chip-grid feed and the SRAM power are estimates, the chip's strap pitch is
assumed, and the memory's read behaviour, and its behaviour at a read and a
write of one address, are known only from the kit's behavioural model and
the bench's (integration notes, section Known limits). The spare cells are
unused and the metal-only procedure with them is untried. The views check
clocks its partners at sign-off's mean arrival with an early side scaled
from the late one, which is an assumption about sign-off's reference
(runs/views_check.rst).

## Build and test

The test command, which continuous integration runs, is:

    make test

It runs the model's tests, the leaf units' tests, sign-off's lock, design,
bench, coverage and mutant checks at 800 MHz and its design and bench checks
at 900 MHz, the four-state and eight-lane simulations, the proofs of the two
surviving adder mutants, synthesis and the layout flow through placement,
the equivalence proof of the placed netlist, sign-off's early check of the
placed design in both modes, and the floorplan check. `make signoff` builds
the layout and runs both grades' full sign-off and the own checks (27
minutes on 8 cores in run 30), and at its end `make ir-chipfeed`, which runs
sign-off's power, drop and goal checks with the chip grid's feed points.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF of
both modes, netlist, SPEF and SDC) into build/views/ with their checksums.
`make views-check` reads them back as the chip would and compares their port
slacks with sign-off's, and `make pin-table` writes the pin table of
doc/pins.rst from the LEF. `make path-classes`, `make vt-mix` and `make
clock-arrivals` give the worst slack by class of path, the
threshold-voltage mix and the flip-flops' clock arrivals.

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
| tb/ | self-checking testbench and the behavioural models of the SRAM (strict) and clock gate, as locked |
| tests/ | generated test cases, unit tests, four-state, eight-lane and scan runs |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout settings and hooks by stage, the timing ECO and the views |
| scripts/ | the project's own checks and reports of the layout |
| signoff/ | sign-off configurations of both grades, the layout's shared part, the chip-feed configuration and the locked limits |
| views/ | LEF and Liberty models at SS and FF of both modes, as `make views` writes them |
| runs/ | table and records of the layout and sign-off runs, pictures of the layout |
| tools/ | tool-specific rules, scripts and versions |
