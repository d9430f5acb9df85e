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
port. Release 1.7 adds a compact derivative for floorplans bound by area, a
second layout of release 1.6's RTL in at most four fifths of its die, with its
own configurations `dsu_compact` (800 MHz) and `dsu_compact_900` (900 MHz).
Release 1.8 adds a 1 GHz grade, a third layout of release 1.6's RTL
synthesized at 1.0 ns in release 1.6's outline, pins and pin order, with its
configuration `dsu_1000`. Release 1.9 adds manufacturing test: stuck-at scan
patterns for each of the three layouts from the project's own pattern
generator, proved on each routed netlist in simulation. Release 1.10 mends
the packer at 8 and 10 lanes and derates the SRAM checks, and rebuilds the
three layouts.

<img src="runs/layout_release.png" alt="Routed layout of release 1.6 with its memories, fence, keep-out and spare cells" width="360">

The picture shows release 1.6's routed layout, with the SRAMs in dark blue, the
register file's fence in blue, the keep-out in orange and the spares in red.

This is release 1.10, commit a55cdc9. It mends the packer's queue of
finals, which overflowed at 8 and 10 lanes when a four-word packed result was
followed back to back by two one-word ones (new case file `finals` in the
eight-lane and freeing simulations), and derates the SRAM macros' setup and
hold checks by the specification's 10 % (55 ps). The three layouts are built
again from it, with the split SRAM clock taps in every layout. Its release run,
run 40, signs off release 1.6's layout at both grades. The compact derivative
and the 1 GHz grade are NOT signed off in run 40: each fails sign-off's
`faults` check, as listed under Open (runs/derate.rst).

## Targets and results

The figures come from run 40, `make signoff SIGNOFF_ARGS=--release` on a clean
clone of commit a55cdc9, which rebuilt the three layouts and their scan
patterns (runs/runs.rst, runs/derate.rst). Timing is sign-off's, with 5 % OCV.
Rows that run 40's logs were not read for are not restated here; release
1.9's figures for them are in runs/release.rst and do not hold for these
layouts.

| Target | Limit | 1.6, 800 MHz | 1.6, 900 MHz | compact, 900 MHz | 1 GHz grade |
|---|---|---|---|---|---|
| Sign-off under the release bars | SIGNOFF PASS | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | SIGNOFF FAIL, 31 passed, `faults` failed | SIGNOFF FAIL, 31 passed, `faults` failed |
| Setup at SS 0.63 V 100 C | slack >= 0; >= 40 ps at 900 MHz and >= 20 ps at 1 GHz for ECOs | +181.4 ps | +42.4 ps | +42.7 ps | +19.7 ps (ECO margin missed by 0.3 ps) |
| Hold at FF | slack >= 0 | +9.6 ps | the same | +10.7 ps | +10.2 ps |
| Multiply-accumulate loop, setup at SS | reported | +188.8 ps | not restated | +194.9 ps at 800 MHz | +31.4 ps |
| Power on the workload at SS | at most 50.8 mW at 900 MHz; 42.69 mW (compact); 56.4 mW at 1 GHz | 39.95 mW | 42.57 mW | 42.67 mW | 45.44 mW |
| Idle power at SS, without the fixed 3 mW per SRAM | at most 6.90 mW | 1.49 mW | 1.56 mW | 1.59 mW | 1.76 mW |
| Leakage of the standard cells at SS | at most 0.1244 mW (1.6, compact); reported (1 GHz) | 0.1156 mW | the same layout | 0.1140 mW | 0.1291 mW |
| Utilization of the routed design | 50 % within two points | passes the floorplan check | the same layout | reported | 52.0 %, FAILS the floorplan check |
| Setup into the result SRAMs at SS (55 ps check) | >= 40 ps ECO margin at 900 MHz | +45.3 ps | the same layout | +45.3 ps | not measured |
| Stuck-at test coverage of the routed netlist (fault coverage) | >= 98.0 % | 98.16 % (90.99 %) | the same layout | 98.25 % (91.14 %) | 98.17 % (91.37 %) |
| Scan patterns: single capture, memory | reported | 1,469, 425 | the same layout | 1,537, 436 | 1,378, 437 |
| Bench, coverage and mutants | every run passes; >= 90 %; >= 85 %, >= 70 % | passed in sign-off | passed | passed | passed |

## Open

- The compact derivative fails sign-off's `faults` check at both grades: its injected fault `compact_spare_region` names spare cell `spare_p13_nor2x1_0`, which the new layout no longer has, so the floorplan check exits on a DEF read error instead of reporting the spare distance. The fault's patch must follow the new layout. Every other check, own checks and test checks included, passed (runs/derate.rst).
- The 1 GHz grade fails the routed floorplan check: utilization 52.0 % against the band of 48 to 52 %, so its own checks fail and sign-off's five floorplan faults cannot run (`faults` failed). Its setup at SS is +19.7 ps, 0.3 ps under the ECO margin of 20 ps, at `st_ready` into `u_seq.result_freed[7]`, which the ECO read as +20.3 ps (design review, M3). A development ECO with a repair target of 23 ps reached +24.1 ps in the ECO's timing (run 39n); it is not in this release.
- The clock gates' enables and the sign select are checked by assertions in every simulation, not proved (runs/release.rst).
- A control mutant that holds the high result SRAM's read clock gate open is caught only by the idle simulation (runs/release.rst).
- The result SRAMs can meet a read and a write of one line while an empty beat waits (design review, K2).
- The drop with a chip-grid feed and the SRAM power are estimates (doc/integration.rst, section Known limits).
- The compact derivative's workload power is 0.02 mW under its limit of 42.69 mW.
- The 1 GHz grade's `cpl_ready` paths close only because the repair after the clock tree rebuilt the store count's adder chain (design review, M1).
- The scan patterns test stuck-at faults only: no transition-delay patterns, and no test of the SRAM arrays (runs/test.rst).
- The pattern simulation runs in two states from two random starts, so the SRAM read data take random values rather than unknowns (runs/test.rst).
- The integration notes and runs/test.rst still give release 1.9's power, drop and pattern figures; run 40's are in runs/derate.rst only.

## Build and test

The test command is `make test`, which continuous integration runs. It runs the
model and unit tests, sign-off's lock, design, bench, coverage and mutant
checks, the simulations, each layout's flow through global placement with
its equivalence proof, early check and floorplan check, the scan pattern
generator's tests and the test rule check on release 1.6's placed netlist.
`make signoff` rebuilds the three layouts from a clean checkout and signs each
off at its grades with the project's own checks, among them each layout's test
rule check, scan patterns against the coverage target and their simulation on
the routed netlist. `make patterns` writes a layout's STIL patterns to
build/patterns/. `LAYOUT=compact` selects the compact derivative and
`LAYOUT=fast` the 1 GHz grade for the layout targets. The project needs the installed `signoff` command, which is
its sign-off, OpenROAD-flow-scripts with ASAP7, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with pytest, and g++ for the pattern generator. Synthesis, place and route, simulation and
equivalence run on the tools in tools/README.rst, which gives their versions and
the step each one runs. runs/release.rst holds the release history and release
1.6's status, and doc/integration.rst the integration notes.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review, integration notes |
| rtl/ | SystemVerilog of the macro, one module per file |
| model/ | reference model, its tests and the test-case generator |
| tb/ | self-checking testbench and the behavioural models of the SRAM (strict) and clock gate, as locked |
| tests/ | generated test cases, unit tests, four-state, eight-lane, freeing, scan, idle, scan pattern and design review runs, faults |
| dft/ | the scan pattern generator (front end, engine, STIL writer), the test rule check and their tests |
| constraints/ | SDC by mode, clock and interface |
| flow/ | layout settings and hooks by stage, pin plans, the timing ECO and the views; flow/compact.mk and flow/fast.mk hold the compact derivative's and the 1 GHz grade's settings |
| scripts/ | the project's own checks and reports of the layout, the power and the port comparison |
| signoff/ | sign-off configurations of the three layouts at their grades, their common parts, the chip-feed configurations and the locked limits |
| views/ | LEF and Liberty models at SS and FF of both modes, release 1.6's in views/, the compact derivative's in views/compact/ and the 1 GHz grade's in views/fast/ |
| runs/ | table and records of the layout, sign-off and pattern runs, the release history, pictures of the layout |
| tools/ | tool-specific rules, scripts and versions |
