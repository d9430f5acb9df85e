# Manacor-DSU

Manacor-DSU is the decimal string unit of a sixteen-core server processor: one
flat hard macro on ASAP7, placed once beside each core's load-store unit. It
executes descriptors for packed and zoned decimal add, subtract, compare,
multiply, shift-and-round, numeric move and edit, streams two operands of up to
256 bytes from memory and writes one result stream with byte masks. It holds
six 128x64 two-port SRAMs and about 27,000 standard cells at 16 digit lanes,
with a 100 MHz scan shift mode. Release 1.5 is one layout signed off at
900 MHz and at 800 MHz, and it replaces releases 1.3 and 1.4 in the same
place on the chip, with the same outline, ports and pins.

<img src="runs/layout_release.png" alt="Routed layout of release 1.5 with its memories, fence, keep-out and spare cells" width="480">

The picture is the routed layout of release 1.5: every cell as a grey dot,
the six SRAMs in dark blue, the register file's fence in blue, the keep-out
at the north-east corner in orange and the spare cells with their ties in
red. The A and B stream buffers' SRAM pairs stand on the north edge and the
result pair on the east edge below the keep-out. The spares lie on a
lattice of 31 places over the rows, so that every cell has a free spare of
each kind within 20 um.

## Targets and results

This is release 1.5 of the macro, commit dc5f521. It carries the rule of
release 1.4 in its RTL and every layer: a result that overflows is stored
with the sign of the true result, also when its stored digits are all zero
(interface specification, section Condition codes and completion). Release
1.4 made that change in metal on release 1.3's layout and missed setup at
both grades, because its sign select read the late overflow term. Here the
packer takes the sign from flags of whole words that are ready early, so the
stored digit count no longer reaches the result SRAM's write data in the
same cycle (runs/sign_retime.rst). The layout is new and keeps release
1.3's pins from a committed pin plan, which sign-off's frozen check proves
against release 1.3's routed layout, rebuilt from its own commit. Its stream
SRAMs are clocked ahead of their drivers, so that hold repair no longer puts
delay cells on the memory inputs (runs/memory_hold.rst), and its spares are
spread over the rows (runs/spares.rst).

The figures below are from run 33 of runs/runs.rst, `make signoff
SIGNOFF_ARGS=--release` on a clean clone of the release commit beside the
shared folder, at 8 threads. Timing is sign-off's, on its own extraction, in
the functional mode with 5 % OCV and the specification's uncertainty. The
release 1.3 and 1.4 columns are from their release run 31.

| Target | Limit | 1.5, 900 MHz | 1.5, 800 MHz | 1.4, 900 / 800 MHz | 1.3, 900 / 800 MHz | Source |
|---|---|---|---|---|---|---|
| Sign-off under the release bars | SIGNOFF PASS | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | SIGNOFF FAIL, setup | SIGNOFF PASS | `make signoff SIGNOFF_ARGS=--release` |
| Setup at SS 0.63 V 100 C | slack >= 0, and >= 40 ps at 900 MHz for ECOs | +42.8 ps | +181.8 ps | -182.2 / -43.2 ps | +40.4 / +179.4 ps | sign-off slack |
| Hold at FF and at SS | slack >= 0 | +10.1 ps, +25.6 ps | the same | +10.2, +24.8 ps | +10.2, +24.8 ps | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +5,452.7 ps, hold +10.1 ps | the same | +5,453.0, +10.2 ps | +5,451.6, +10.2 ps | sign-off slack |
| Multiply-accumulate loop, setup at SS | reported | +86.4 ps | +225.4 ps | +74.6 / +213.6 ps | +74.6 / +213.6 ps | `make mac-loop-slack` |
| Power on the workload at SS | reported | 56.41 mW | 52.28 mW | 56.35 / 52.23 mW | 56.35 / 52.22 mW | sign-off power |
| Ports, pins, pin order, outline against release 1.3 | unchanged | 0 changes; 606 signal pins equal | the same layout | unchanged | | sign-off frozen, `make pin-plan-check` |
| SRAM places and orientations | release 1.3's | as release 1.3 | the same layout | release 1.3's | | `check-floorplan-routed` |
| Hold cells on memory inputs | as few as the memories need | 2 stream, 11 result, none on the worst write data path | the same layout | 55 stream, 11 result | 55 stream, 11 result | runs/memory_hold.rst |
| Largest distance from a cell to a free spare of each kind | <= 20 um | 18.5 um | the same layout | 54 to 60 um | 54 to 60 um | `check-floorplan-routed` |
| SLVT share of cells | <= 32 % | 1.7 % (531 of 31,978) | the same layout | 1.7 % | 1.7 % | `check-floorplan-routed` |
| Utilization of the routed design | 50 % within two points | 51.6 % | the same layout | 51.4 % | 51.4 % | `check-floorplan-routed` |
| Static IR drop per rail, 3 mW per SRAM | <= 3 % (18.9 mV) | 0.50 % VDD, 0.46 % VSS | 0.44 %, 0.43 % | 0.63 %, 0.46 % | 0.63 %, 0.46 % | sign-off ir |
| Macro's share of the drop, chip feed | <= 2.0 % | 1.36 % VSS, 1.08 % VDD | not run, at less power | 1.35 %, 1.08 % | 1.35 %, 1.08 % | `make ir-chipfeed` (goal) |
| ADD and SUB, MOVE rate | >= 1.0 word a cycle | 1.000, 1.000 | 1.000, 1.000 | 1.000, 1.000 | 1.000, 1.000 | bench run `workload` |
| MUL of 15 by 15 digits | <= 40 cycles | 36 | 36 | 36 | 36 | bench run `workload` |
| Add latency, stream read to result write | <= 8 cycles | 8 | 8 | 8 | 8 | RTL assertion in every bench run |
| Bench | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | sign-off bench; fault `release_1_3_sign` |
| Coverage of lines and branches | >= 90 % | 99.6 %, 98.9 % | the same RTL | 99.6 %, 98.9 % | 99.6 %, 98.9 % | sign-off coverage |
| Outline, keep-out, pin sides, fence, scan | as planned | all pass | the same layout | all pass | all pass | `check-floorplan-routed` |
| Scan | 16 chains, full scan | 16 chains flushed | the same layout | the same | the same | `make sim-scan` |

The worst setup path at 900 MHz runs from the packer's hold read pointer to
the write enable of the high result SRAM, and holds the specification's ECO
setup margin of 40 ps with 2.8 ps to spare. In the synthesized netlist no
path from the stored digit count reaches the result SRAMs' write data in
the same cycle (run 32g).

The Liberty models have the same pins and arcs as release 1.3's, and every
arc's values changed, since the layout is new (`make liberty-arcs`): at SS
the setup and hold arcs by up to 54.1 and 67.3 ps at their sharpest slew,
the clock-to-output arcs by up to 115.2 ps at their lightest load, and the
clock pin's minimum period from 1,079.4 to 1,083.4 ps (613.7 to 634.8 ps at
FF). The LEF's signal pins equal release 1.3's (`make pin-plan-check`), and
its obstructions are the new layout's. A chip that times the macro from its
Liberty models should use release 1.5's.

## Hand-off views

`make views` writes the views of release 1.5 from its layout into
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

`make signoff` builds release 1.3's routed layout from its commit when it
is missing, as the start of the frozen check, then rebuilds release 1.5's
layout from a clean checkout to GDS at 1.111 ns, runs the timing ECO on
sign-off's extraction, writes the views and signs the layout off at 900 MHz
(signoff/dsu_900.toml) and at 800 MHz (signoff/dsu.toml), which include
signoff/dsu_layout.toml with its `[frozen]` table. The project's own checks
run on the same layout: four-state, eight-lane, freeing and unit
simulations, scan shift through every chain, the floorplan, scan and spare
targets of the routed layout, the equivalence proof of the routed netlist,
the views read back, the LEF's pins against release 1.3's, the
multiply-accumulate loop slack at both periods, and the chip-feed
configuration at the 900 MHz grade's power with the current through each
crossing. With the release bars each configuration also plants its faults
in a copy of the project and sees them fail.

Release 1.4 is commit 38b9fc7 (not signed off), release 1.3 commit f958f63,
release 1.2 commit f369497, release 1.1 commit c437cba and release 1.0
commit 8d6b2a0. A clone checked out at any of them rebuilds and signs off
that release with `make signoff SIGNOFF_ARGS=--release`, with its own views
and figures (runs/release.rst). Release 1.2's tb/ holds release 1.1's bench,
so beside today's locked files its lock check fails on 3 of 5 locked files,
and release 1.2 carries the fault of finding G1, so it is superseded by
release 1.3. No tag marks any release.

RTL freeze is declared at commit 924229f, with the outline: a die of 143.64
x 91.26 um and a core of 141.48 x 89.1 um (specification, section Outline).
Later RTL changes need a reason from a report, a review or a failing test.
The design review lists the findings of every review (R, F, S, G, H and J)
with its test or run.

Open, and listed where they are described: register file entries 13 to 15
stay unused; two sign-off mutants survive in the adder and are proved equal
in the context that the design reads them; the equality of the new
sign select with the rule on the stored digits rests on an assertion in
every simulation, not on a proof; the result SRAMs keep eleven hold cells
at their inputs (runs/memory_hold.rst); the nearest spare to a change can
still be 18.5 um away, which an x2 or x4 spare drives within a quarter of
the ECO setup margin (specification, section Spare cells); the drop with a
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
at 900 MHz, the four-state, eight-lane and freeing simulations, the proofs of
the two surviving adder mutants, synthesis and the layout flow through
placement, the equivalence proof of the placed netlist, sign-off's early
check of the placed design in both modes, and the floorplan check. `make
signoff` builds the layout, runs the full sign-off at both grades and the
own checks (25 minutes on 8 cores in run 33), and at its end `make
ir-chipfeed`, which runs sign-off's power, drop and goal checks with the
chip grid's feed points.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF of
both modes, netlist, SPEF and SDC) into build/views/ with their checksums.
`make views-check` reads them back as the chip would and compares their port
slacks with sign-off's, and `make pin-table` writes the pin table of
doc/pins.rst from the LEF. `make path-classes`, `make vt-mix` and `make
clock-arrivals` give the worst slack by class of path, the
threshold-voltage mix and the flip-flops' clock arrivals, `make
memory-inputs` the hold cells and slack at the SRAM inputs, and `make
liberty-arcs` the change of every timing arc against release 1.3's models.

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
| tests/ | generated test cases, unit tests, four-state, eight-lane, freeing and scan runs, faults |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout settings and hooks by stage, the pin plan, the timing ECO and the views |
| scripts/ | the project's own checks and reports of the layout |
| signoff/ | sign-off configurations at both grades, their shared part, the chip-feed configuration and the locked limits |
| views/ | LEF and Liberty models at SS and FF of both modes, as `make views` writes them |
| runs/ | table and records of the layout and sign-off runs, pictures of the layout |
| tools/ | tool-specific rules, scripts and versions |
