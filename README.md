# Manacor-DSU

Manacor-DSU is the decimal string unit of a sixteen-core server processor: one
flat hard macro on ASAP7, placed once beside each core's load-store unit. It
executes descriptors for packed and zoned decimal add, subtract, compare,
multiply, shift-and-round, numeric move and edit, streams two operands of up to
256 bytes from memory and writes one result stream with byte masks. It holds
six 128x64 two-port SRAMs and about 27,000 standard cells at 16 digit lanes,
with a 100 MHz scan shift mode. Release 1.3 is signed off at 800 MHz and, as
a faster grade of the same layout, at 900 MHz. Release 1.4 changes one rule
in metal on that layout, and is not signed off at either grade.

<img src="runs/layout_eco.png" alt="Routed layout of the macro with the ECO's cells" width="480">

The picture is the routed layout of release 1.4, which is release 1.3's
layout with a metal-only ECO: every cell as a grey dot, and in red the two
spare cells that the ECO takes, the four gates of the sign code that they
now select and the drivers of the select's inputs. The A and B stream
buffers' SRAM pairs stand on the north edge, the result pair on the east
edge below the keep-out, and the register file's fence in the middle.

## Targets and results

This is release 1.4 of the macro, commit 38b9fc7. It changes one rule of
the interface specification: a result that overflows is stored with the
sign of the true result, also when its stored digits are all zero (design
review, finding H1). The change is a metal-only ECO on release 1.3's routed
layout with two spare cells: no cell is added, removed, resized or moved,
the base layers, pins, clock tree and the masks of V7, M8, V8 and M9 are
release 1.3's, and sign-off's frozen check proves it. The RTL, model and
case files of the change are the patch eco/overflow_sign.patch, which make
applies to a copy, so that main's RTL still rebuilds release 1.3.

**The ECO is not signed off.** It misses setup at both grades: -182.2 ps at
900 MHz and -43.2 ps at 800 MHz, at SS. The new sign select reads the
overflow term, which arrives 943 ps after the clock edge, and the sign is
bypassed into the result SRAM's write data in the same cycle. Three spare-cell
structures missed, and four more, with a mux behind each sign gate, gained
at most 35 ps for nine spares and still missed both grades
(runs/metal_eco.rst). The smallest base-layer change that would serve, 79
cells of the changed paths in their SLVT twins, reached +2.0 ps at 1.111 ns
on the flow's extraction in run 31. Both misses are listed in
signoff/pending, and every other check of both ECO configurations passes.
Release 1.3 (commit f958f63), which the same `make signoff` builds and signs
off again at both grades, remains the signed-off layout.

The figures below are from run 31 of runs/runs.rst, `make signoff
SIGNOFF_ARGS=--release` on a clean clone of the release commit 38b9fc7,
which took 34 minutes at 8 threads. Under the release bars both ECO configurations fail
on setup alone, which signoff/pending lists, and pass their 31 other checks,
including the frozen, equivalence, rebuilt, record and fault checks. Timing
is sign-off's, on its own extraction, in the functional mode with 5 % OCV
and the specification's uncertainty.

| Target | Limit | 1.4, 900 MHz | 1.4, 800 MHz | 1.3, 900 MHz | 1.3, 800 MHz | Source |
|---|---|---|---|---|---|---|
| Sign-off under the release bars | SIGNOFF PASS, nothing open | SIGNOFF FAIL: setup only, listed open | SIGNOFF FAIL: setup only, listed open | SIGNOFF PASS | SIGNOFF PASS | `make signoff SIGNOFF_ARGS=--release` |
| Setup at SS 0.63 V 100 C | slack >= 0 | -182.2 ps, 128 endpoints | -43.2 ps, 28 endpoints | +40.4 ps | +179.4 ps | sign-off slack |
| Hold at FF and at SS | slack >= 0 | +10.2 ps, +24.8 ps | the same | +10.2 ps, +24.8 ps | the same | sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +5,453.0 ps, hold +10.2 ps | the same | +5,451.6 ps, +10.2 ps | the same | sign-off slack |
| Multiply-accumulate loop, setup at SS | reported | +74.6 ps | +213.6 ps | +74.6 ps | +213.6 ps | `make mac-loop-slack` |
| Power on the workload at SS | reported | 56.35 mW | 52.23 mW | 56.35 mW | 52.22 mW | sign-off power |
| Cells changed against release 1.3 | none | 0 added, removed, resized or moved | the same layout | | | sign-off frozen |
| Nets routed again | 8 (the plan) | 8 | the same layout | | | sign-off frozen, goal |
| Masks changed | signal layers only | M1 to M7, V1 to V6 | the same layout | | | sign-off frozen (V7, M8, V8, M9 held) |
| ECO netlist against the patched RTL | equivalent | equivalent | the same | | | sign-off equiv, `make equivalence-eco` |
| SLVT share of cells | <= 32 % | 1.7 % (547 of 31,904) | the same layout | 1.7 % | the same | `check-floorplan-routed` |
| Utilization of the routed design | 50 % within two points | 51.4 % | the same layout | 51.4 % | the same | `check-floorplan-routed` |
| Static IR drop per rail, 3 mW per SRAM | <= 3 % (18.9 mV) | 0.63 % VDD, 0.46 % VSS | 0.56 %, 0.43 % | 0.63 %, 0.46 % | 0.56 %, 0.43 % | sign-off ir |
| Macro's share of the drop, chip feed | <= 2.0 % | 1.35 % VSS, 1.08 % VDD | not run, at less power | 1.35 %, 1.08 % (run 30) | not run | `make ir-chipfeed` (goal) |
| ADD and SUB, MOVE rate | >= 1.0 word a cycle | 1.000, 1.000 | 1.000, 1.000 | 1.000, 1.000 | 1.000, 1.000 | bench run `workload` |
| MUL of 15 by 15 digits | <= 40 cycles | 36 | 36 | 36 | 36 | bench run `workload` |
| Bench, 1.4 with the patched case files | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | sign-off bench; fault `release_1_3_sign` |
| Coverage of lines and branches | >= 90 % | 99.6 %, 98.9 % | the same RTL | 99.6 %, 98.9 % | the same RTL | sign-off coverage |
| Outline, keep-out, pin sides, SRAMs, fence, spare groups | as planned | all pass | the same layout | all pass | the same | `check-floorplan-routed` |
| Scan | 16 chains, full scan | 16 chains flushed | the same layout | the same | the same | `make sim-scan` |

The release 1.3 columns are its own configurations in the same run, which
equal its release run 30. The ECO changes no port's timing, so the Liberty
models' arcs are release 1.3's. Only the clock pin's minimum period moved,
from 1,079.4 to 1,325.8 ps at SS (613.7 to 706.0 ps at FF), which states the
ECO's internal miss, and its minimum pulse width by 0.01 ps. The LEF's pins
equal release 1.3's, and its obstructions changed on M5 to M7 where the
rerouted nets run.

Sign-off's power is release 1.3's within the change of two cells. The chip
should budget the standard cells and the specification's 18 mW of SRAM
(doc/integration.rst, section Supply), where the current through each
chip-feed crossing is now given for the chip's straps.

## Hand-off views

`make views` writes the views of release 1.4 from the ECO's layout into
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
built, in both ECO configurations. One set of Liberty models serves both
grades. The integration notes (doc/integration.rst) give the pins, clock,
power, scan, spare cells and known limits that the chip needs, the ECO's
steps as a chip team would repeat them, and how to rebuild each view.

## Status

`make signoff` rebuilds release 1.3's layout from a clean checkout to GDS at
1.111 ns, runs the timing ECO on sign-off's extraction, and signs the layout
off at 900 MHz (signoff/dsu_900.toml) and at 800 MHz (signoff/dsu.toml). It
then applies the patch to a copy of the RTL, synthesizes it, makes the
metal-only ECO on the routed database (flow/eco_spare.tcl), writes the views
and signs the ECO off at both grades (signoff/dsu_eco_900.toml and
signoff/dsu_eco.toml, which include signoff/dsu_eco_layout.toml with its
`[frozen]` table and goals). The project's own checks run on the ECO's
layout and patched RTL: four-state, eight-lane, freeing and unit
simulations, scan shift through every chain, the floorplan, scan and
spare-cell targets of the routed layout, the equivalence proof of the ECO's
netlist against the patched RTL, the multiply-accumulate loop slack at both
periods, and the chip-feed configuration at the 900 MHz grade's power with
the current through each crossing. With the release bars each configuration
also plants its faults in a copy of the project and sees them fail.
signoff/pending lists the ECO's setup at both grades.

Release 1.3 is commit f958f63, release 1.2 commit f369497, release 1.1
commit c437cba and release 1.0 commit 8d6b2a0. A clone checked out at any of
them rebuilds and signs off that release with `make signoff
SIGNOFF_ARGS=--release`, with its own views and figures (runs/release.rst).
Release 1.2's tb/ holds release 1.1's bench, so beside today's locked files
its lock check fails on 3 of 5 locked files, and release 1.2 carries the
fault of finding G1, so it is superseded by release 1.3. No tag marks any
release.

RTL freeze is declared at commit 924229f, with the outline: a die of 143.64
x 91.26 um and a core of 141.48 x 89.1 um (specification, section Outline).
Later RTL changes need a reason from a report, a review or a failing test.
The design review lists the findings of every review (R, F, S, G and H) with
its test or run.

Open, and listed where they are described: the ECO's setup at both grades;
the ECO's masks reach M1 to M7, since the router rerouted the changed nets
whole and holding the other nets' wiring was not tried; register file
entries 13 to 15 stay unused; two sign-off mutants survive in the adder and
are proved equal in the context that the design reads them; the register
`u_rbuf.st_empty` serves only assertions and is dropped by synthesis, an RTL
change for the next layout (specification, section Size); the drop with a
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
at 900 MHz, the four-state, eight-lane and freeing simulations, the same for
the ECO's patched copy (model tests, bench, coverage, mutants and
simulations), the proofs of the two surviving adder mutants, synthesis and
the layout flow through placement, the equivalence proof of the placed
netlist, sign-off's early check of the placed design in both modes, and the
floorplan check. `make signoff` builds release 1.3's layout and the ECO,
runs the full sign-off of both at both grades and the own checks (34 minutes on 8 cores in run 31), and at its end `make ir-chipfeed`, which runs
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
| tests/ | generated test cases, unit tests, four-state, eight-lane, freeing and scan runs, faults |
| eco/ | the patch of the metal-only ECO's RTL, model and case files |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout settings and hooks by stage, the timing ECO, the metal-only ECO and the views |
| scripts/ | the project's own checks and reports of the layout |
| signoff/ | sign-off configurations of release 1.3 and of the ECO at both grades, their shared parts, the chip-feed configuration, the locked limits and the pending list |
| views/ | LEF and Liberty models at SS and FF of both modes, as `make views` writes them |
| runs/ | table and records of the layout and sign-off runs, pictures of the layout |
| tools/ | tool-specific rules, scripts and versions |
