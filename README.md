# Manacor-DSU

Manacor-DSU is the decimal string unit of a sixteen-core server processor: one
flat hard macro on ASAP7, placed once beside each core's load-store unit. It
executes descriptors for packed and zoned decimal add, subtract, compare,
multiply, shift-and-round, numeric move and edit, streams two operands of up to
256 bytes from memory and writes one result stream with byte masks. It holds
six 128x64 two-port SRAMs and about 27,000 standard cells at 16 digit lanes,
with a 100 MHz scan shift mode. Release 1.6 is one layout signed off at
900 MHz and at 800 MHz, and it replaces release 1.5 in the same place on the
chip, with the same outline, ports and pins and the same behaviour at every
port.

<img src="runs/layout_release.png" alt="Routed layout of release 1.6 with its memories, fence, keep-out and spare cells" width="480">

The picture is the routed layout of release 1.6: every cell as a grey dot,
the six SRAMs in dark blue, the register file's fence in blue, the keep-out
at the north-east corner in orange and the spare cells with their ties in
red. The A and B stream buffers' SRAM pairs stand on the north edge and the
result pair on the east edge below the keep-out. The spares lie on a
lattice of 31 places over the rows, so that every cell has a free spare of
each kind within 20 um.

## Targets and results

This is release 1.6 of the macro, commit fbd0be6. It recovers power
without moving the ports, the pins or the behaviour that the chip sees.
Release 1.5's power was measured first by class and by unit, on the
workload and idle (runs/power.rst). The kit's SRAM model was charged on
every clock edge, since every SRAM clock pin ran freely, and 3,063
flip-flops ran in every cycle with nothing in flight. Release 1.6 therefore
clocks each SRAM port through a clock gate that opens only for a cycle that
may access it, gates the sequencer, packer, drain, operand unit, adder and
stream line counters while nothing is in flight, and gives every cell the
highest threshold voltage that its slack at 900 MHz allows
(runs/clock_gating.rst, runs/vt_plan.rst; specification, sections Clocking
and Threshold voltage plan). A design review worked the change through
before layout (design review, K1 to K9). A port comparison runs every bench
run on release 1.5's RTL and on this one and finds every port equal in every
cycle (runs/port_compare.rst).

The figures below are from run 35 of runs/runs.rst, `make signoff
SIGNOFF_ARGS=--release` on a clean clone of the release commit, at 8
threads. Timing is sign-off's, on its own extraction, in the functional mode
with 5 % OCV and the specification's uncertainty. The release 1.5 column is
from its release run 33.

| Target | Limit | 1.6, 900 MHz | 1.6, 800 MHz | 1.5, 900 / 800 MHz | Source |
|---|---|---|---|---|---|
| Sign-off under the release bars | SIGNOFF PASS | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | SIGNOFF PASS | `make signoff SIGNOFF_ARGS=--release` |
| Power on the workload at SS | at most 50.8 mW at 900 MHz (10 % below 1.5) | 42.69 mW (-24.3 %) | 40.06 mW | 56.41 / 52.28 mW | sign-off power, `make power-targets` |
| Idle power at SS, routed netlist, without the fixed 3 mW per SRAM | at most 6.90 mW at 900 MHz (80 % below 1.5) | 1.61 mW (-95.3 %) | 1.54 mW | 34.49 / 30.77 mW | `make power-targets` |
| Leakage of the standard cells at SS | at most half of 1.5's, 0.1244 mW | 0.1175 mW (-52.7 %) | the same layout | 0.2487 mW | sign-off power, `make power-targets` |
| Every port in every cycle of every bench run, against release 1.5's RTL | equal | 12 runs, 57,459 cycles equal | the same RTL | | `make port-compare` |
| Setup at SS 0.63 V 100 C | slack >= 0, and >= 40 ps at 900 MHz for ECOs | +41.7 ps | +180.7 ps | +42.8 / +181.8 ps | sign-off slack |
| Hold at FF and at SS | slack >= 0 | +10.7 ps, +34.8 ps | the same | +10.1, +25.6 ps | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +5,434.1 ps, hold +10.7 ps | the same | +5,452.7, +10.1 ps | sign-off slack |
| Multiply-accumulate loop, setup at SS | reported | +51.7 ps | +190.7 ps | +86.4 / +225.4 ps | `make mac-loop-slack` |
| Ports, pins, pin order, outline against release 1.5 | unchanged | 0 changes; 606 signal pins equal | the same layout | | sign-off frozen, `make pin-plan-check` |
| SRAM places and orientations | release 1.5's | as releases 1.3 and 1.5, whose places are equal | the same layout | | `check-floorplan-routed` |
| Hold cells on memory inputs | as few as the memories need | 56 stream, 9 result | the same layout | 2 stream, 11 result | runs/memory_hold.rst |
| Largest distance from a cell to a free spare of each kind | <= 20 um | 17.9 um | the same layout | 18.5 um | `check-floorplan-routed` |
| SLVT share of cells | <= 32 % | 1.1 % (356 of 32,014) | the same layout | 1.7 % | `check-floorplan-routed` |
| Flip-flops RVT, by the threshold voltage plan | reported | 5,531 of 5,738 | the same layout | 0 | `check-floorplan-routed` |
| Utilization of the routed design | 50 % within two points | 51.8 % | the same layout | 51.6 % | `check-floorplan-routed` |
| Static IR drop per rail, 3 mW per SRAM | <= 3 % (18.9 mV) | 0.73 % VDD, 0.37 % VSS | 0.65 %, 0.35 % | 0.50 %, 0.46 % | sign-off ir |
| Macro's share of the drop, chip feed | <= 2.0 % | 1.09 % VSS, 0.85 % VDD | not run, at less power | 1.36 %, 1.08 % | `make ir-chipfeed` (goal) |
| ADD and SUB, MOVE rate | >= 1.0 word a cycle | 1.000, 1.000 | 1.000, 1.000 | 1.000, 1.000 | bench run `workload` |
| MUL of 15 by 15 digits | <= 40 cycles | 36 | 36 | 36 | bench run `workload` |
| Add latency, stream read to result write | <= 8 cycles | 8 | 8 | 8 | RTL assertion in every bench run |
| Bench | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | sign-off bench |
| Coverage of lines and branches | >= 90 % | 99.6 %, 98.9 % | the same RTL | 99.6 %, 98.9 % | sign-off coverage |
| Mutants, all and control | >= 85 %, >= 70 % | 96.7 %, 90 % | the same RTL | | sign-off mutants |
| Outline, keep-out, pin sides, fence, scan | as planned | all pass | the same layout | all pass | `check-floorplan-routed` |
| Scan | 16 chains, full scan | 16 chains flushed | the same layout | the same | `make sim-scan` |

On the workload the SRAM model's share falls from 29.93 to 17.18 mW and the
standard cells' from 8.48 to 7.51 mW at 900 MHz. In idle no SRAM clock
moves, and the 1.61 mW that remain are the clock tree's trunk to the gates,
329 port, ready, valid, reset and busy flip-flops and leakage, half of it
the SRAM model's. The worst setup path at 900 MHz runs from `cpl_ready` to
the sequencer's store count, and holds the specification's ECO setup margin
of 40 ps with 1.7 ps to spare.

The Liberty models have the same pins and arcs as release 1.5's, and every
arc's values changed, since the layout is new (`make liberty-arcs`): at SS
the setup and hold arcs by up to 81.6 and 72.5 ps, the clock-to-output arcs
by up to 77.3 ps, and the clock pin's minimum period from 1,083.4 to 1,095.0
ps (634.8 to 626.1 ps at FF). The LEF's signal pins equal release 1.5's
(`make pin-plan-check`), and its obstructions are the new layout's. A chip
that times the macro from its Liberty models should use release 1.6's.

## Hand-off views

`make views` writes the views of release 1.6 from its layout into
build/views/ and prints each one's sha256 checksum, which runs/release.rst
lists for the release:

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
built, at both grades. One set of Liberty models serves both grades. The
integration notes (doc/integration.rst) give the pins, clock, power with the
current through each chip-feed crossing, scan, spare plan and known limits
that the chip needs, the steps of a metal-only ECO as a chip team would
repeat them, and how to rebuild each view.

## Status

`make signoff` builds release 1.5's routed layout and sign-off's extraction
of it from its commit when they are missing, as the start of the frozen
check and the idle power's baseline, then rebuilds release 1.6's layout
from a clean checkout to GDS at 1.111 ns, runs the timing ECO's two rounds
on sign-off's extraction, writes the views and signs the layout off at
900 MHz (signoff/dsu_900.toml) and at 800 MHz (signoff/dsu.toml), which
include signoff/dsu_layout.toml with its `[frozen]` table. The project's
own checks run on the same layout: four-state, eight-lane, freeing and unit
simulations, the port comparison with release 1.5's RTL, scan shift through
every chain, the floorplan, scan, spare and threshold targets of the routed
layout, the equivalence proof of the routed netlist, the views read back,
the LEF's pins against the pin plan and release 1.5's, the
multiply-accumulate loop slack at both periods, the chip-feed configuration
at the 900 MHz grade's power with the current through each crossing, and
the three power targets with the idle power of both releases. With the
release bars each configuration also plants its faults in a copy of the
project and sees them fail.

Release 1.5 is commit dc5f521, release 1.4 commit 38b9fc7 (not signed off), release 1.3 commit f958f63,
release 1.2 commit f369497, release 1.1 commit c437cba and release 1.0
commit 8d6b2a0. A clone checked out at any of them rebuilds and signs off
that release with `make signoff SIGNOFF_ARGS=--release`, with its own views
and figures (runs/release.rst). Release 1.2's tb/ holds release 1.1's bench,
so beside today's locked files its lock check fails on 3 of 5 locked files,
and release 1.2 carries the fault of finding G1, so it is superseded by
release 1.3. No tag marks any release.

RTL freeze is declared at commit 924229f, with the outline: a die of 143.64
x 91.26 um and a core of 141.48 x 89.1 um (specification, section Outline).
Later RTL changes need a reason from a report, a review or a failing test;
release 1.6's clock gates name the power record of release 1.5
(runs/power.rst). The design review lists the findings of every review (R,
F, S, G, H, J and K) with its test or run.

Open, and listed where they are described: the stream SRAMs' inputs carry
56 hold cells against release 1.5's 2, because the B stream's high SRAM
gains only half of its 20 ps clock lead from the one tap early enough, the
root's net 139 um away (runs/memory_hold.rst; design review, K1), and a
layout with the strongest tree buffer there had none but missed the leakage
target by 0.3 uW (development run 34x1); setup at
900 MHz holds the ECO margin with 1.7 ps to spare; a control mutant that
holds the high result SRAM's read clock gate open survives the bench,
since no port shows it, and the idle simulation catches it (fault
`sram_read_clock_open`); that every gate's enable covers each load behind
it rests on assertions in every simulation, not on a proof; register file
entries 13 to 15 stay unused; two sign-off mutants survive in the adder and
are proved equal in the context that the design reads them; the equality
of the sign select with the rule on the stored digits rests on an
assertion in every simulation, not on a proof; the result SRAMs can meet a
read and a write of one line while an empty beat waits, whose word is not
used (design review, K2); the nearest spare to a change can still be
17.9 um away, which an x2 or x4 spare drives within a quarter of the ECO
setup margin (specification, section Spare cells); the drop with a
chip-grid feed and the SRAM power are estimates, the chip's strap pitch is
assumed, and the memory's read and collision behaviour are known only from
the kit's and the bench's models (integration notes, section Known limits);
the views check clocks its partners at sign-off's mean arrival, which is an
assumption (runs/views_check.rst).

## Build and test

The test command, which continuous integration runs, is:

    make test

It runs the model's tests, the leaf units' tests, sign-off's lock, design,
bench, coverage and mutant checks at 800 MHz and its design and bench checks
at 900 MHz, the four-state, eight-lane and freeing simulations, the port
comparison with release 1.5's RTL, the proofs of
the two surviving adder mutants, synthesis and the layout flow through
placement, the equivalence proof of the placed netlist, sign-off's early
check of the placed design in both modes, and the floorplan check. `make
signoff` builds the layout, runs the full sign-off at both grades and the
own checks (24 minutes on 8 cores in run 35), with `make ir-chipfeed`,
which runs sign-off's power, drop and goal checks with the chip grid's feed
points, and `make power-targets`, which measures the idle power of both
releases and holds the three power targets.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF of
both modes, netlist, SPEF and SDC) into build/views/ with their checksums.
`make views-check` reads them back as the chip would and compares their port
slacks with sign-off's, and `make pin-table` writes the pin table of
doc/pins.rst from the LEF. `make path-classes`, `make vt-mix` and `make
clock-arrivals` give the worst slack by class of path, the
threshold-voltage mix and the flip-flops' clock arrivals, `make
memory-inputs` the hold cells and slack at the SRAM inputs, and `make
liberty-arcs` the change of every timing arc against release 1.5's models.
`make power-report` gives the power by class, unit and threshold voltage of
a sign-off run, `make power-idle` the idle power of a routed netlist, and
`make review-sims` the design review's directed runs against release 1.5.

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
| tests/ | generated test cases, unit tests, four-state, eight-lane, freeing, scan, idle and design review runs, faults |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout settings and hooks by stage, the pin plan, the timing ECO and the views |
| scripts/ | the project's own checks and reports of the layout, the power and the port comparison |
| signoff/ | sign-off configurations at both grades, their shared part, the chip-feed configuration and the locked limits |
| views/ | LEF and Liberty models at SS and FF of both modes, as `make views` writes them |
| runs/ | table and records of the layout and sign-off runs, pictures of the layout |
| tools/ | tool-specific rules, scripts and versions |
