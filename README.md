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
three layouts. Release 1.11 signs off all five configurations of the rebuilt
layouts: its spare-region fault follows the compact derivative's layout, and
the 1 GHz grade's hold repair on the global routes pads only the endpoints
that miss its margin.

<img src="runs/layout_release.png" alt="Routed layout of release 1.6 with its memories, fence, keep-out and spare cells" width="360">

The picture shows release 1.6's routed layout, with the SRAMs in dark blue, the
register file's fence in blue, the keep-out in orange and the spares in red.

This is release 1.11, commit c55da9b. Release 1.10 had left the compact
derivative and the 1 GHz grade unsigned. The compact derivative's planted
spare-region fault wrote a DEF that the floorplan check could not read, and
the 1 GHz grade's routed utilization was 52.04 %, over the band of 48 to
52 %, with setup 0.3 ps under its ECO margin. The fault now also takes the
removed spares out of the register file fence's group. The 1 GHz grade's
layout is built again with the hold repair on the global routes kept to the
endpoints that miss its margin, whose padding of the others had added 470
hold cells, and with its ECO aiming 23 ps (runs/rebuild.rst). Release 1.6's
layout and the compact derivative are unchanged.

## Targets and results

The figures come from release run 42, `make signoff SIGNOFF_ARGS=--release`
on a clean clone of commit c55da9b, which rebuilt the three layouts and
their scan patterns and signed off the five configurations (runs/runs.rst,
runs/rebuild.rst). Timing is sign-off's, with 5 % OCV. The compact
derivative's 800 MHz figures are in runs/rebuild.rst and runs/signoff.csv.

| Target | Limit | 1.6, 800 MHz | 1.6, 900 MHz | compact, 900 MHz | 1 GHz grade |
|---|---|---|---|---|---|
| Sign-off under the release bars | SIGNOFF PASS | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed |
| Die area | 13,108.6 um2, frozen; at most 10,486.8 um2 (compact) | 13,108.6 um2 (143.64 x 91.26 um) | the same layout | 10,480.1 um2 (129.384 x 81.0 um) | 13,108.6 um2, release 1.6's outline |
| Utilization of the routed design | 50 % within two points; 62 to 68 % (compact) | 51.7 % | the same layout | 64.9 % | 51.8 % |
| Setup at SS 0.63 V 100 C | slack >= 0; >= 40 ps at 900 MHz and >= 20 ps at 1 GHz for ECOs | +181.4 ps | +42.4 ps | +42.7 ps | +23.7 ps |
| Hold at FF and at SS | slack >= 0 | +9.6 ps, +35.1 ps | the same | +10.7 ps, +32.3 ps | +10.2 ps, +33.5 ps |
| Shift mode at 100 MHz, setup and hold | slack >= 0 | +5,440.2 ps, +9.6 ps | the same | +5,434.6 ps, +10.7 ps | +5,529.0 ps, +10.2 ps |
| Multiply-accumulate loop, setup at SS | reported | +188.8 ps | +49.8 ps | +55.9 ps | +32.7 ps |
| Setup into the result SRAMs at SS (55 ps check) | within the ECO margin | +45.3 ps | the same layout | +45.3 ps | +25.2 ps |
| Power on the workload at SS | at most 50.8 mW at 900 MHz; 42.69 mW (compact); 56.4 mW at 1 GHz | 39.95 mW | 42.57 mW | 42.67 mW | 45.41 mW |
| Idle power at SS, without the fixed 3 mW per SRAM | at most 6.90 mW | 1.49 mW | 1.56 mW | 1.59 mW | 1.77 mW |
| Leakage of the standard cells at SS | at most 0.1244 mW (1.6, compact); reported (1 GHz) | 0.1156 mW | the same layout | 0.1140 mW | 0.1330 mW: SLVT 22.8 %, LVT 41.6 %, RVT 35.6 % |
| Static IR drop per rail; macro's share with the chip feed | <= 3 % (18.9 mV); <= 2.0 % | 0.48 % VDD, 0.35 % VSS; chip feed not run | 0.53 % VDD, 0.37 % VSS; 0.85 % VDD, 1.09 % VSS | 0.49 % VDD, 0.38 % VSS; 1.42 % VDD, 1.29 % VSS | 0.67 % VDD, 0.39 % VSS; 0.90 % VDD, 1.16 % VSS |
| SLVT share of cells | <= 32 % | 0.9 % of 31,895 | the same layout | 1.0 % of 31,692 | 1.4 % of 32,122 |
| Hold cells on memory inputs | at most 2 stream and 11 result (compact, 1 GHz) | 0 stream, 1 result | the same layout | 0 stream, 6 result | 0 stream, 0 result |
| Largest distance from a cell to a free spare of each kind | <= 20 um | 18.0 um | the same layout | 18.2 um | 18.6 um |
| Bench; ADD and MOVE rate; MUL of 15 by 15 digits | every run passes; >= 1.0 word a cycle; <= 40 cycles | 12 of 12; 1.000, 1.000; 36 | 12 of 12; 1.000, 1.000; 36 | 12 of 12; 1.000, 1.000; 36 | 12 of 12; 1.000, 1.000; 36 |
| Coverage of lines and branches; mutants, all and control | >= 90 %; >= 85 %, >= 70 % | 99.4 %, 98.9 %; 96.7 %, 90 % | the same RTL | the same RTL | the same RTL |
| Stuck-at test coverage of the routed netlist (fault coverage) | >= 98.0 % | 98.16 % (90.99 %) | the same layout | 98.25 % (91.14 %) | 98.24 % (91.41 %) |
| Scan patterns, single capture and memory; test time at 100 MHz | reported | 1,469 and 425; 6.80 ms | the same layout | 1,537 and 436; 7.08 ms | 1,381 and 432; 6.51 ms |

## Open

- The clock gates' enables and the sign select are checked by assertions in every simulation, not proved (runs/release.rst).
- A control mutant that holds the high result SRAM's read clock gate open is caught only by the idle simulation (runs/release.rst).
- The result SRAMs can meet a read and a write of one line while an empty beat waits (design review, K2).
- The drop with a chip-grid feed and the SRAM power are estimates (doc/integration.rst, section Known limits).
- The compact derivative's workload power is 0.02 mW under its limit of 42.69 mW.
- The router's timer reads the worst port paths up to 2.4 ps better than sign-off, so the 1 GHz grade's ECO aims 23 ps for its margin of 20 ps, and the ECO and sign-off pick the port delays' reference register each by their own rule (design review, M3).
- The 1 GHz grade's `cpl_ready` paths close only because the repair after the clock tree rebuilt the store count's adder chain (design review, M1).
- The scan patterns test stuck-at faults only: no transition-delay patterns, and no test of the SRAM arrays (runs/test.rst).
- The pattern simulation runs in two states from two random starts, so the SRAM read data take random values rather than unknowns (runs/test.rst).
- Sign-off refuses `--record` under the release bars, so runs/signoff.csv was written by workspace sign-off runs of the same layouts (run 41g), not by the release run (runs/rebuild.rst).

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
