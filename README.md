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
generator, proved on each routed netlist in simulation. The layouts of
releases 1.6, 1.7 and 1.8 are unchanged.

<img src="runs/layout_release.png" alt="Routed layout of release 1.6 with its memories, fence, keep-out and spare cells" width="360">

The picture shows release 1.6's routed layout, with the SRAMs in dark blue, the
register file's fence in blue, the keep-out in orange and the spares in red.

This is release 1.9, commit 68f0fc7. Its release run, run 38, signs off all
five configurations with the layouts and figures of releases 1.6, 1.7 and 1.8
unchanged, and each layout's scan patterns reach the stuck-at test coverage
target of 98.0 %: 98.31 % for release 1.6, 98.46 % for the compact derivative
and 98.27 % for the 1 GHz grade, with every pattern compared on the routed
netlist (runs/test.rst, doc/integration.rst, section Manufacturing test).

## Targets and results

The figures come from run 38, `make signoff SIGNOFF_ARGS=--release` on a clean
clone of commit 68f0fc7, which rebuilt release 1.6's layout with run 35's
figures, the compact derivative's with run 36's and the 1 GHz grade's with
run 37's, and built each layout's scan patterns (runs/runs.rst). Timing is
sign-off's, with 5 % OCV. The compact derivative's 800 MHz figures and release
1.6's full table are in runs/release.rst.

| Target | Limit | 1.6, 800 MHz | 1.6, 900 MHz | compact, 900 MHz | 1 GHz grade |
|---|---|---|---|---|---|
| Sign-off under the release bars | SIGNOFF PASS | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed |
| Die area | 13,108.6 um2, frozen; at most 10,486.8 um2 (compact) | 13,108.6 um2 (143.64 x 91.26 um) | the same layout | 10,480.1 um2 (129.384 x 81.0 um) | 13,108.6 um2, release 1.6's outline |
| Utilization of the routed design | 50 % within two points; reported (compact) | 51.8 % | the same layout | 64.5 % | 51.8 % |
| Setup at SS 0.63 V 100 C | slack >= 0; >= 40 ps at 900 MHz and >= 20 ps at 1 GHz for ECOs | +180.7 ps | +41.7 ps | +42.2 ps | +20.2 ps |
| Hold at FF and at SS | slack >= 0 | +10.7 ps, +34.8 ps | the same | +10.2 ps, +32.0 ps | +10.4 ps, +34.9 ps |
| Shift mode at 100 MHz, setup and hold | slack >= 0 | +5,434.1 ps, +10.7 ps | the same | +5,433.4 ps, +10.2 ps | +5,523.2 ps, +10.4 ps |
| Multiply-accumulate loop, setup at SS | reported | +190.7 ps | +51.7 ps | +50.2 ps | +23.8 ps |
| Power on the workload at SS | at most 50.8 mW at 900 MHz; 42.69 mW (compact); 56.4 mW at 1 GHz | 40.06 mW | 42.69 mW | 42.61 mW | 45.36 mW |
| Idle power at SS, without the fixed 3 mW per SRAM | at most 6.90 mW | 1.54 mW | 1.61 mW | 1.57 mW | 1.71 mW |
| Leakage of the standard cells at SS | at most 0.1244 mW (1.6, compact); reported (1 GHz) | 0.1175 mW | the same layout | 0.1117 mW | 0.1403 mW: SLVT 25.9 %, LVT 40.2 %, RVT 33.9 % |
| Static IR drop per rail; macro's share with the chip feed | <= 3 % (18.9 mV); <= 2.0 % | 0.65 %, 0.35 %; chip feed not run | 0.73 % VDD, 0.37 % VSS; 0.85 % VDD, 1.09 % VSS | 0.49 % VDD, 0.46 % VSS; 1.42 % VDD, 1.29 % VSS | 0.59 %; 0.90 % VDD, 1.16 % VSS |
| SLVT share of cells | <= 32 % | 1.1 % (356 of 32,014) | the same layout | 1.1 % of 31,529 | 1.6 % (501 of 32,125) |
| Hold cells on memory inputs | at most 2 stream and 11 result (compact, 1 GHz) | 56 stream, 9 result | the same layout | 0 stream, 7 result | 0 stream, 0 result |
| Largest distance from a cell to a free spare of each kind | <= 20 um | 17.9 um | the same layout | 18.6 um | 18.3 um |
| Bench; ADD and MOVE rate; MUL of 15 by 15 digits | every run passes; >= 1.0 word a cycle; <= 40 cycles | 12 of 12; 1.000, 1.000; 36 | 12 of 12; 1.000, 1.000; 36 | 12 of 12; 1.000, 1.000; 36 | 12 of 12; 1.000, 1.000; 36 |
| Coverage of lines and branches; mutants, all and control | >= 90 %; >= 85 %, >= 70 % | 99.6 %, 98.9 %; 96.7 %, 90 % | the same RTL | the same RTL | the same RTL |
| Stuck-at test coverage of the routed netlist (fault coverage) | >= 98.0 % | 98.31 % (91.41 %) | the same layout | 98.46 % (91.65 %) | 98.27 % (91.71 %) |
| Scan patterns: single capture, memory; test time at 100 MHz | reported | 1,404, 420; 6.55 ms | the same layout | 1,369, 434; 6.47 ms | 1,472, 420; 6.79 ms |

## Open

- Release 1.6's stream SRAM inputs carry 56 hold cells against release 1.5's 2 (runs/memory_hold.rst; design review, K1); the compact derivative has none.
- Setup of release 1.6 at 900 MHz holds the ECO margin with 1.7 ps to spare (runs/release.rst).
- A control mutant that holds the high result SRAM's read clock gate open is caught only by the idle simulation (runs/release.rst).
- The clock gates' enables and the sign select are checked by assertions in every simulation, not proved (runs/release.rst).
- The result SRAMs can meet a read and a write of one line while an empty beat waits (design review, K2).
- The drop with a chip-grid feed and the SRAM power are estimates (doc/integration.rst, section Known limits).
- The compact derivative's workload power is 0.08 mW under its limit of 42.69 mW, and its drop with the chip feed 1.42 % against 0.85 % (runs/compact.rst).
- The compact derivative's stream SRAM clock pins take the root's net through eight buffers halfway to their gates, not one buffer a pair (design review, L1).
- The 1 GHz grade's setup at SS is 0.2 ps over its ECO margin of 20 ps, and the ECO and sign-off pick the port delays' reference register each by their own rule (design review, M3).
- The 1 GHz grade's `cpl_ready` paths close only because the repair after the clock tree rebuilt the store count's adder chain; with the synthesized structure they miss at 1.0 ns (design review, M1).
- The scan patterns test stuck-at faults only: no transition-delay patterns, and no test of the SRAM arrays, since the macro has no memory built-in self-test (a later release's work, as is a test point or bypass on the SRAM read data). 4,438 of release 1.6's faults stay ATPG-untestable, most behind SRAM read data in the packer and the alignment units (runs/test.rst).
- The pattern simulation runs in two states from two random starts, so the SRAM read data take random values rather than unknowns (runs/test.rst).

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
