.. =============================================================================
.. release.rst  Run record: releases under sign-off's release bars
.. =============================================================================

======================================
Releases under the release bars
======================================

.. sectnum::

Release 1.6
===========

Runs
----

Release 1.6 is a new layout of the RTL with the SRAM clock gates and the
idle unit's gates (run record "SRAM clock gates and idle unit gates"), the
threshold voltage plan applied by the timing ECO's two rounds (run record
"Threshold voltage plan") and release 1.5's pins, place and outline. ``make
signoff`` builds release 1.5's routed layout and sign-off's extraction of
it from its commit, as the frozen check's start and the idle baseline,
builds release 1.6 from nothing, writes its views and signs it off with
signoff/dsu_900.toml and signoff/dsu.toml, each of which compares the
committed views and holds the ports, pins, pin order and outline to release
1.5's under ``[frozen]``. The own checks, the port comparison, the chip-feed
configuration and the power targets run on the same layout.

Run 35 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of the
release commit fbd0be6, with an empty build folder, at 8 threads. It took
23 min 52 s, release 1.5's start included. Both grades passed under the
release bars, with every fault caught (18 of 18 at each grade). The lock
check compared all five locked files, the rebuilt check the five committed
views with those just built, and the record check each configuration's
figures with runs/signoff.csv, which run 34w wrote. Every own check, the
chip-feed goal and the three power targets passed, and every figure of
sign-off equals the workspace's run 34w. The commits after the release
commit change only documents and records.

Report lines
------------

The last lines of ``make signoff`` in run 35, and items of its release
checks, are given below::

    signoff: 900 MHz grade SIGNOFF PASS dsu_900: 32 passed; not applicable: antenna, levels
    signoff: 800 MHz grade SIGNOFF PASS dsu: 32 passed; not applicable: antenna, levels
    signoff: own checks and chip-feed drop passed
    port-compare: PASS 12 runs, 57459 cycles
    SCAN PASS 16 chains flushed over 1071 shift cycles at 10.0 ns
    spare_distance           pass  largest 17.9 um (NOR2x1_ASAP7_75t_R), 31518 cells
    check_floorplan: all 25 checks passed on .../base_eco/6_final.def
    Verdict: EQUIVALENT (exit 0)
    views-check: passed
    pin_plan: pass, all 606 pins of build/pin_plan/built.csv equal the plan
    mac_loop_slack: pass, worst setup slack 51.7 ps over 68 endpoints
    mac_loop_slack: pass, worst setup slack 190.7 ps over 68 endpoints
    IDLE SRAM clock edges in the window 0
    workload power, 900 MHz             42.6909    50.7690      56.4100   -24.3 %  pass
    idle power, 900 MHz                  1.6114     6.8974      34.4869   -95.3 %  pass
    standard-cell leakage, SS            0.1175     0.1244       0.2487   -52.7 %  pass
    power_targets: pass

    dsu_900 slack    setup/func/SS     0.041653 ns (at least 0), cpl_ready to u_seq.stores_done[4]$_DFF_P_/D
    dsu_900 slack    hold/func/FF      0.010657 ns (at least 0)
    frozen           ports, pins, pin_order, outline: 0 changes each
    faults           gate_wake_late        the command exited with 2 and printed 'port-compare: FAIL'
    faults           sram_read_clock_open  the command exited with 2 and printed 'IDLE FAIL'
    lock             files                 0 of 5 locked files are missing or changed
    rebuilt          views/dsu.lef         equals build/views/dsu.lef
    chip-feed goals  ir_drop_pct           1.0911 (at most 2)
    VDD: 52 feed points, 67.8 mA in all, largest 6.60 mA at (139.32, 22.80), median 0.42 mA
    VSS: 54 feed points, 67.8 mA in all, largest 5.90 mA at (39.42, 68.40), median 0.32 mA

Margins
-------

The main figures of release 1.6 and of release 1.5 are given in the
following table, release 1.6's from run 35 and release 1.5's from run 33.

==========================================  ===============  ===============  ===============  ===============
Figure                                      1.6, 900 MHz     1.6, 800 MHz     1.5, 900 MHz     1.5, 800 MHz
==========================================  ===============  ===============  ===============  ===============
setup at SS                                 +41.7 ps         +180.7 ps        +42.8 ps         +181.8 ps
hold at FF, at SS                           +10.7, +34.8 ps  +10.7, +34.8 ps  +10.1, +25.6 ps  +10.1, +25.6 ps
shift setup at SS                           +5,434.1 ps      +5,434.1 ps      +5,452.7 ps      +5,452.7 ps
multiply-accumulate loop at SS              +51.7 ps         +190.7 ps        +86.4 ps         +225.4 ps
static drop, pins fed, VSS and VDD          0.37%, 0.73%     0.35%, 0.65%     0.46%, 0.50%     0.43%, 0.44%
static drop, chip feed, VSS and VDD         1.09%, 0.85%     not run          1.36%, 1.08%     not run
power on the workload at SS                 42.69 mW         40.06 mW         56.41 mW         52.28 mW
idle power at SS, without the fixed 18 mW   1.61 mW          1.54 mW          34.49 mW         30.77 mW
leakage at SS, standard cells               0.1175 mW        0.1175 mW        0.2487 mW        0.2487 mW
synthesized cells                           27,410           27,410           27,555           27,555
routed cell area                            4,795.9 um2      4,795.9 um2      4,764.1 um2      4,764.1 um2
utilization of the routed design            51.8%            51.8%            51.6%            51.6%
==========================================  ===============  ===============  ===============  ===============

The multiply-accumulate loop lost 34.7 ps at 900 MHz, since its flip-flops
now take the RVT flavor where their slack allows, and keeps 51.7 ps. The
drop on VDD with the pins fed rose to 0.73 %, at the buffer that drives the
B stream's high SRAM's clock gate from the root, while the chip-feed drop
fell with the power.

Release 1.5
===========

Runs
----

Release 1.5 is a new layout of the RTL that carries release 1.4's sign rule
(run record "Sign rule in the RTL, retimed"), with release 1.3's pins from
the pin plan, the stream SRAMs clocked ahead and hold repair that keeps
setup, and the spares on a lattice over the rows. ``make signoff`` builds
release 1.3's routed layout from its commit as the frozen check's start,
builds release 1.5 from nothing, writes its views and signs it off with
signoff/dsu_900.toml and signoff/dsu.toml, each of which compares the
committed views and holds the ports, pins, pin order and outline to release
1.3's under ``[frozen]``. The own checks and the chip-feed configuration
run on the same layout.

Run 33 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of the
release commit dc5f521, beside the project's workspace, with an empty build
folder, at 8 threads. It took 25 min 22 s, release 1.3's start included.
Both grades passed under the release bars, with every fault caught (15 of
15 at each grade). The lock check compared all five locked files, the
rebuilt check the five committed views with those just built, and the
record check each configuration's figures with runs/signoff.csv, which run
33b wrote. Every own check and the chip-feed goal passed, and every view
equals the workspace's build of runs 33a and 33b byte for byte. The commits
after the release commit change only documents and records.

Report lines
------------

The last lines of ``make signoff`` in run 33, and items of its release
checks, are given below::

    signoff: 900 MHz grade SIGNOFF PASS dsu_900: 32 passed; not applicable: antenna, levels
    signoff: 800 MHz grade SIGNOFF PASS dsu: 32 passed; not applicable: antenna, levels
    signoff: own checks and chip-feed drop passed
    sim-lanes8: exceptions: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-freeing: pass
    12 passed, 0 failed
    SCAN PASS 16 chains flushed over 1071 shift cycles at 10.0 ns
    spare_distance           pass  largest 18.5 um (INVx2_ASAP7_75t_R), 31482 cells
    check_floorplan: all 24 checks passed on build/flow/results/asap7/dsu/base_eco/6_final.def
    Verdict: EQUIVALENT (exit 0)
    views-check: passed
    pin_plan: pass, all 606 pins of build/pin_plan/built.csv equal the plan
    mac_loop_slack: pass, worst setup slack 86.4 ps over 68 endpoints
    mac_loop_slack: pass, worst setup slack 225.4 ps over 68 endpoints

    dsu_900 slack    setup/func/SS     0.042848 ns (at least 0), u_pack.hold_read$_DFFE_PP_/QN to
                                       u_rbuf.u_sram_high.u_sram/wen_in
    dsu_900 slack    hold/func/FF      0.010077 ns (at least 0)
    frozen           ports, pins, pin_order, outline: 0 changes each
    faults           release_1_3_sign  caught by bench:run/test=basic: BENCH FAIL, after: ERROR cycle 1361 op 155
    faults           spare_region      the command exited with 2 and printed 'spare_distance           FAIL'
    lock             files             0 of 5 locked files are missing or changed
    rebuilt          views/dsu.lef     equals build/views/dsu.lef
    chip-feed goals  ir_drop_pct       1.3556 (at most 2)
    VDD: 52 feed points, 89.5 mA in all, largest 8.34 mA at (139.32, 22.80), median 0.49 mA
    VSS: 54 feed points, 89.5 mA in all, largest 7.34 mA at (39.42, 68.40), median 0.38 mA

Margins
-------

The main figures of release 1.5 and of release 1.3 are given in the
following table, release 1.5's from run 33 and release 1.3's from run 31.

==========================================  ===============  ===============  ===============  ===============
Figure                                      1.5, 900 MHz     1.5, 800 MHz     1.3, 900 MHz     1.3, 800 MHz
==========================================  ===============  ===============  ===============  ===============
setup at SS                                 +42.8 ps         +181.8 ps        +40.4 ps         +179.4 ps
hold at FF, at SS                           +10.1, +25.6 ps  +10.1, +25.6 ps  +10.2, +24.8 ps  +10.2, +24.8 ps
shift setup at SS                           +5,452.7 ps      +5,452.7 ps      +5,451.6 ps      +5,451.6 ps
multiply-accumulate loop at SS              +86.4 ps         +225.4 ps        +74.6 ps         +213.6 ps
static drop, pins fed, VSS and VDD          0.46%, 0.50%     0.43%, 0.44%     0.46%, 0.63%     0.43%, 0.56%
static drop, chip feed, VSS and VDD         1.36%, 1.08%     not run          1.35%, 1.08%     not run
power on the workload at SS                 56.41 mW         52.28 mW         56.35 mW         52.22 mW
leakage at SS                               1.022 mW         1.022 mW         1.021 mW         1.021 mW
synthesized cells                           27,555           27,555           27,433           27,433
routed cell area                            4,764.1 um2      4,764.1 um2      4,738.6 um2      4,738.6 um2
utilization of the routed design            51.6%            51.6%            51.4%            51.4%
SLVT cells                                  531 (1.7%)       531 (1.7%)       547 (1.7%)       547 (1.7%)
==========================================  ===============  ===============  ===============  ===============

Views
-----

The sha256 checksums of the views of run 33 are given below::

    b468c52b69752bc442663a9a64078742f5fcd62d9a6b6330b42e5b9a41b7622f  dsu.gds
    4c030a13d12154305feae5e785b6f6da540f869237cb4638310db7ef96830f94  dsu.lef
    1f50c8ccfd80fbb295db7f03be2a1e28a917aadf4c7a385ad769898d30984d18  dsu.v
    f0919dc90cf2553d2ee7d81247aa4e4a5823b9320185345cee9b39a19b8125eb  dsu_slow.lib
    7f8e201a686a2cc47bbdc754d1a5cb9c2f3b58e4d2152c8a1ae3a6251d4d755b  dsu_fast.lib
    5b0a239b39607d729616f77c464d009623c46bd6301fd20114e188e88c0e5902  dsu_shift_slow.lib
    56a690b4e0fbfec1b859e1498c1d9fd2a1bf0df21b58b9dd48c8d44babb00132  dsu_shift_fast.lib
    dcaeb9ac1b6f8c49f97314fffe8071b40b2aacf902037700eb7a4225bc9582b9  dsu_slow.spef
    630d2b80f2305062fcf927a1e9b60f91cf1340f734ffaac68dc2ab027ab7cf16  dsu_fast.spef
    109729d351f83b1a7ee6e91d17712e002af4f31d135e87538272aed3c171b76a  dsu_func.sdc
    25b28dc49f572ea72b45c6de9efe720dccbcfc0505abe451756a8d34de92cda3  dsu_shift.sdc
    45a9b09ef06df40d8687abcb5f5ddfe0c865339d61661cb7afd76e9496292e1b  dsu_scan_chains.txt

The LEF's signal pins equal release 1.3's (``make pin-plan-check``), and
its obstructions are those of the new layout. The Liberty models have
release 1.3's pins and arcs, and every arc's values changed (``make
liberty-arcs``): at SS the setup arcs by up to 54.1 ps, the hold arcs by up
to 67.3 ps and the clock-to-output arcs by up to 115.2 ps, each at its
table's sharpest slew and lightest load, and the clock pin's minimum period
from 1,079.4 to 1,083.4 ps (613.7 to 634.8 ps at FF).

Release 1.4
===========

Runs
----

Release 1.4 is release 1.3's layout with the metal-only ECO of run record
"Metal-only ECO with spare cells". ``make signoff`` builds release 1.3 from
nothing, signs it off with signoff/dsu_900.toml and signoff/dsu.toml, makes
the ECO on its routed database with the parasitics of the 900 MHz sign-off,
writes the views from the ECO's layout, and signs the ECO off with
signoff/dsu_eco_900.toml and signoff/dsu_eco.toml, each of which compares the
committed views and holds the ECO to release 1.3's layout under
``[frozen]``. The own checks and the chip-feed configuration run on the
ECO's layout and its patched RTL.

Run 31c was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of an
earlier release commit (6ffe59b). Every sign-off and own check gave the
figures below, but ``make ir-chipfeed`` failed: the chip-feed configuration
now includes the ECO's goals on its changes, which have no figure without
the frozen check, and the run left that check out. The frozen check joined
the chip-feed run, and its goals then passed on run 31c's layout. The views
of run 31c replaced the workspace's in ``views/``, whose routes of the
changed nets differ in places (run record "Metal-only ECO with spare
cells").

Run 31d, on a fresh clone of commit 52fabfc, gave run 31c's figures and
built every view byte for byte as run 31c did. Each own check passed, but
its last line read "own checks and chip-feed drop of the ECO's layout
FAILED": one flag of the make rule held both the sign-off verdicts and the
own checks, and the ECO's verdicts fail under the release bars. The rule now
keeps the two apart.

Run 31 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of the
release commit 38b9fc7, beside the project's workspace, with an empty build
folder, at 8 threads. It took 34 min 17 s. Release 1.3's configurations passed under the release bars.
Both ECO configurations failed on setup alone, which signoff/pending lists
with its cause, and passed every other check, so the ECO is not signed off.
The lock check compared all five locked files, the rebuilt check the five
committed views with those just built, and the record check each
configuration's figures with runs/signoff.csv. Every own check and the
chip-feed goal passed on the ECO's layout. The commits after the release
commit change only documents and records.

Report lines
------------

The last lines of ``make signoff`` in run 31, and items of its release
checks, are given below::

    signoff: release 1.3, 900 MHz grade SIGNOFF PASS dsu_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: release 1.3, 800 MHz grade SIGNOFF PASS dsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: metal-only ECO, 900 MHz grade SIGNOFF FAIL dsu_eco_900 (not signed off): 31 passed; failed: slack; not applicable: antenna, levels
    signoff: metal-only ECO, 800 MHz grade SIGNOFF FAIL dsu_eco (not signed off): 31 passed; failed: slack; not applicable: antenna, levels
    signoff: own checks and chip-feed drop of the ECO's layout passed
    sim-freeing: pass
    12 passed, 0 failed
    SCAN PASS 16 chains flushed over 1071 shift cycles at 10.0 ns
    spares taken in align_b: spare_align_b_ao32x1_4, spare_align_b_aoi21x1_1
    check_floorplan: all 22 checks passed on build/flow/results/asap7/dsu/overflow_sign/6_final.def
    Verdict: EQUIVALENT (exit 0)
    mac_loop_slack: pass, worst setup slack 74.6 ps over 68 endpoints
    mac_loop_slack: pass, worst setup slack 213.6 ps over 68 endpoints

    dsu_eco_900 slack   setup/func/SS   -0.18216 ns (at least 0), u_seq.word_stored[1]$_DFFE_PP_/QN to
                                        u_rbuf.u_sram_high.u_sram/wdata_in[51]; 128 of 12037 endpoints miss
    dsu_eco     slack   setup/func/SS   -0.043159 ns (at least 0), the same path; 28 of 12037 endpoints miss
    frozen   layer/M9            0 changes (and V7, M8, V8; ports, placement, base_layers, pins,
                                 pin_order, outline, clock_tree: 0 changes)
    goals    cells_added         0 (at most 0), and cells_removed, cells_resized, cells_moved 0
    goals    nets_rerouted       8 (at most 8)
    equiv                        6 of 6 items passed
    faults   release_1_3_sign    caught by bench:run/test=basic: BENCH FAIL, after: ERROR cycle 1361 op 155
    faults   release_1_2_freeing_simulation  printed 'sim-freeing: FAIL'
    lock     files               0 of 5 locked files are missing or changed
    chip-feed goals ir_drop_pct  1.3541 (at most 2)
    VDD: 52 feed points, 89.4 mA in all, largest 8.35 mA at (139.32, 22.80), median 0.48 mA
    VSS: 54 feed points, 89.4 mA in all, largest 7.32 mA at (39.42, 68.40), median 0.39 mA

Each ECO configuration's faults were 15 of 15 caught, and each of release
1.3's 14 of 14.

Margins
-------

The main figures of release 1.4 and of release 1.3 are given in the
following table, from run 31.

==========================================  ===============  ===============  ===============  ===============
Figure                                      1.4, 900 MHz     1.4, 800 MHz     1.3, 900 MHz     1.3, 800 MHz
==========================================  ===============  ===============  ===============  ===============
setup at SS                                 -182.2 ps        -43.2 ps         +40.4 ps         +179.4 ps
hold at FF, at SS                           +10.2, +24.8 ps  +10.2, +24.8 ps  +10.2, +24.8 ps  +10.2, +24.8 ps
shift setup at SS                           +5,453.0 ps      +5,453.0 ps      +5,451.6 ps      +5,451.6 ps
multiply-accumulate loop at SS              +74.6 ps         +213.6 ps        +74.6 ps         +213.6 ps
static drop, pins fed, VSS and VDD          0.46%, 0.63%     0.43%, 0.56%     0.46%, 0.63%     0.43%, 0.56%
static drop, chip feed, VSS and VDD         1.35%, 1.08%     not run          not run          not run
power on the workload at SS                 56.35 mW         52.23 mW         56.35 mW         52.22 mW
cells changed, nets routed again            0, 8             0, 8
==========================================  ===============  ===============  ===============  ===============

Views
-----

The sha256 checksums of the views of run 31 are given below::

    28e28d035910db1ee7030ea3a2fb68151f104d016cc9138025b4ded0f3527595  dsu.gds
    8d664688efa5c2f53f25c497b7069c67b58d695b27f3392f558fdfd454f0be25  dsu.lef
    70af8a50e094d6e56ffbd6b7bcd6e11bbe2129834469dff9ebb615f51d0d5f41  dsu.v
    8b1de12632143a13572221284377c19c6d7ebd7a457a30334a7f3e473940e7e8  dsu_slow.lib
    38919e6922691b098d4a68e7409055462d01a1d8d60a7ca5f0f013921cb2889b  dsu_fast.lib
    5de22b6338b43ebf63a647c0736445230f38fad6a0a41a07ad18ef2f28d800bb  dsu_shift_slow.lib
    129867d18de13fbdd63887db88bab51fbece02f33104cea6b91acef34c1d1a9f  dsu_shift_fast.lib
    55938e61ab6ffca9a12c9ce2a7537511cc56078658cb793ae99c9a226904b562  dsu_slow.spef
    9bb0604a75d84b4c40659d876a8d21fc6d327beeff388c617942ff8d98a6c8cb  dsu_fast.spef
    08cd0373b8b9d622be14d1e24074b9921f4eebd6fbec64dea8988a70e51645f9  dsu_func.sdc
    7ce83580510e0a4b0f7fdfaa816c8200b88a50581f874aa7fdfa10370df7568c  dsu_shift.sdc
    e0e67b2c16301ad9383efd56f48b2bcd73943db5b1a48f05d3e9e80535a8ad8c  dsu_scan_chains.txt

The LEF's pins and outline equal release 1.3's, and its obstructions differ
on M5 to M7 (33 rectangles) where the changed nets run. No port's arc of the
Liberty models changed beyond rounding. The clock pin's minimum period
moved from 1,079.4 to 1,325.8 ps at SS and from 613.7 to 706.0 ps at FF,
which states the ECO's internal miss. ``make views-check`` passed on the
ECO's views against its 900 MHz sign-off, in the workspace and in run 31's
clone. Runs 31c, 31d and 31 built every view byte for byte the same.

Release 1.3
===========

Runs
----

Release 1.3 is one layout built at the 900 MHz grade's period from the RTL
that carries release 1.2's SRAM read change and the fix of design review
finding G1 (run record "The 900 MHz grade"). ``make signoff`` builds it from
nothing, runs the timing ECO on sign-off's extraction, writes the views, and
signs the layout off with signoff/dsu_900.toml (900 MHz) and signoff/dsu.toml
(800 MHz), each of which compares the committed views. The own checks and
the chip-feed configuration at the 900 MHz grade's power run on the same
layout.

Run 29 is both configurations' sign-off of that layout in the project's
workspace with ``--record``, at commit 230e4f9, at 8 threads. Their figures
went into runs/signoff.csv, and the views were committed with them.

Run 30 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
f958f63, the release commit, beside the project's workspace, with an empty
build folder. It took 26 min 39 s at 8 threads. Both configurations passed
under the release bars. The lock check compared all five locked files (both
limits files and the bench), the rebuilt check compared the five committed
views with those just built, and the record check held each configuration's
figures to runs/signoff.csv. Its figures equal run 29's, and every view that
it built is the same, byte for byte, as the workspace's build of run 29.
``make views-check`` passed in the clone against run 30's 900 MHz sign-off.
The commits after the release commit change only documents and records.

Report lines
------------

The last lines of ``make signoff`` in run 30, and items of its release
checks, are given below::

    signoff: 900 MHz grade SIGNOFF PASS dsu_900: 31 passed; not applicable: frozen, antenna, levels
    signoff: 800 MHz grade SIGNOFF PASS dsu: 31 passed; not applicable: frozen, antenna, levels
    signoff: own checks and chip-feed drop passed
    sim-fourstate: pass
    sim-lanes8: stalls: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    12 passed, 0 failed
    SCAN PASS 16 chains flushed over 1071 shift cycles at 10.0 ns
    check_floorplan: all 22 checks passed on .../base_eco/6_final.def
    Verdict: EQUIVALENT (exit 0)
    mac_loop_slack: pass, worst setup slack 74.6 ps over 68 endpoints
    mac_loop_slack: pass, worst setup slack 213.6 ps over 68 endpoints

    lock     files               0 of 5 locked files are missing or changed
    rebuilt  views/dsu.lef       equals build/views/dsu.lef
    faults   release_1_1_reads   caught by bench:run/test=random,seed=1: BENCH FAIL
    faults   release_1_2_freeing caught by bench:run/test=pauses,seed=3: Assertion failed in dsu_tb.dut.u_rbuf
    faults   write_enable_shared caught by bench:run/test=basic: Assertion failed in dsu_tb.dut.u_rbuf
    faults   mac_period_cut      the command exited with 2 and printed 'mac_loop_slack: FAIL, the loop misses setup'
    record   setup_slack_ns      0.040424, recorded as 0.040424 (within 0.0222)
    dsu_900  ir drop/VDD         0.62714 % (at most 3), 3.95 mV at clkbuf_leaf_7_clk (11.286, 87.75)
    dsu_900  ir drop/VSS         0.46365 % (at most 3), 2.92 mV at u_rbuf.u_sram_low.u_sram (138.38, 23.472)
    chip-feed ir drop/VSS        1.3541 % (at most 3), 8.53 mV at u_abuf.u_sram_high.u_sram (37.66, 73.104)
    chip-feed ir drop/VDD        1.0784 % (at most 3), 6.79 mV at u_rbuf.u_sram_high.u_sram (138.38, 58.56)
    chip-feed goals ir_drop_pct  1.3541 (at most 2)

Each configuration's faults were 13 of 13 caught. The figures of the
900 MHz grade's run::

    bench_add_words_per_cycle=1 bench_move_words_per_cycle=1 bench_mul_cycles=36
    synth_cells=27433 die_area_um2=13109 core_area_um2=12606 cell_area_um2=4738.6
    wire_length_um=2.3492e+05 power_mw=56.345 period_ns=1.111 setup_slack_ns=0.040424
    hold_slack_ns=0.010219 timed_endpoints=24470 exceptions=2 excepted_endpoints=0

The 800 MHz grade's run gave the same figures but power_mw=52.225,
period_ns=1.25, setup_slack_ns=0.179424 and the bench's burst times at its
period.

Margins
-------

The main figures of release 1.3 at both grades and of release 1.2 are given
in the following table, from their clean-clone release runs.

==========================================  ===============  ===============  ===============
Figure                                      1.3, 900 MHz     1.3, 800 MHz     1.2, 800 MHz
==========================================  ===============  ===============  ===============
setup at SS                                 +40.4 ps         +179.4 ps        +58.9 ps
hold at FF, at SS                           +10.2, +24.8 ps  +10.2, +24.8 ps  +10.1, +23.7 ps
shift setup at SS                           +5,451.6 ps      +5,451.6 ps      +5,349.5 ps
multiply-accumulate loop at SS              +74.6 ps         +213.6 ps        +103.7 ps
clock skew, mean arrival at SS              25.8, 203.6 ps   25.8, 203.6 ps   22.8, 213.3 ps
routed utilization                          51.4%            51.4%            51.5%
static drop, pins fed, VSS and VDD          0.46%, 0.63%     0.43%, 0.56%     0.43%, 0.46%
static drop, chip feed, VSS and VDD         1.35%, 1.08%     not run          1.26%, 1.01%
power on the workload at SS                 56.35 mW         52.22 mW         52.19 mW
leakage at SS                               1.021 mW         1.021 mW         1.011 mW
SLVT cells                                  547 (1.7%)       547 (1.7%)       539 (1.7%)
==========================================  ===============  ===============  ===============

At 800 MHz the new layout has 120.5 ps more setup slack than release 1.2,
because it was built for the shorter period. At 900 MHz the worst path is
the ``cpl_ready`` port into the sequencer, whose budget outside the macro
stays at 680 ps.

Views
-----

The sha256 checksums of the views of run 30 are given below. One set serves
both grades::

    536057383bee1c0eeef8dbe9dec3bbf6f11c30e2a19e879682706ba2acf7d5c4  dsu.gds
    5c04a3a4cdfaea2381ef98df93a93cd5a2cf0080b00daa4233431e4e18343733  dsu.lef
    e0578cf4ced27e54c59ba8e3b634d6702db20024c461732a117fd2cc53ee9148  dsu.v
    c7e8998d9ee213db9d2a5a3b496b2f91c8f4ad4d58952d29cfcc1b939259157e  dsu_slow.lib
    7c379971eda3781aa2f8d543f037e00cf9ef3f86d21358b3429ace35d9291f50  dsu_fast.lib
    56f89bc344b90a642adec306bd9d3500a29857787f9e3a1b25d9d7bf3e0923ef  dsu_shift_slow.lib
    dc4c710d849bdad89cbd0c743d0a03389525c8d5b869bcb8327d5cc52e28295c  dsu_shift_fast.lib
    eb476d927c8193f0d7bebd7ecee94a7b5225bb0f877c58c2aab77c413a8b2a5c  dsu_slow.spef
    01480a521b3d27474dbb513c0d466f1a82e8257add9ef322e3ba3203ef1f1e24  dsu_fast.spef
    d0ac5bea24c1d9ecd58026ae5e61d6d0ead60230107d8c57d50519345648f533  dsu_func.sdc
    fb5d1e053bf3196d5a63f7f1fda1974e152de892787c2417e676c602c8d26c47  dsu_shift.sdc
    e0e67b2c16301ad9383efd56f48b2bcd73943db5b1a48f05d3e9e80535a8ad8c  dsu_scan_chains.txt

The LEF keeps release 1.2's outline, pin sides, pin layers and keep-out, and
585 of its 608 pin sections moved along their edges. The functional SDC
view carries 1.111 ns.

Release 1.2 beside today's lock
-------------------------------

A clone of release 1.2's commit f369497 placed beside the project's
workspace gives, for ``signoff lock``::

    fail files: 3 of 5 locked files are missing or changed: signoff/dsu_900.limits.toml, tb/dsu_tb.sv, tb/models/fakeregfile_128x64.sv
    LOCK FAIL

Release 1.2 keeps release 1.1's bench in tb/ and patches a copy, and it
predates the 900 MHz limits, so its lock check fails beside today's lock and
passes beside the lock of its own time, which held the 800 MHz limits only
(run 28). Its other checks do not read the lock.

Not checked
-----------

The DRC deck ran on 36 of the die's 150 windows, as sign-off draws them, and
30,779 markers of 18 rules that stock blocks break too were not judged.
The SRAMs are black boxes there, taken as their LEF pins. Timing and power
at the SRAMs rest on their typical-only view and are estimates, and so are
the drops. The chip-feed drop rests on an assumed strap pitch of 45.6 um and
was run at the 900 MHz grade's power only. No
metal-only ECO has been made with the spare cells. The SPEF, SDC and GDS
views are not read back by the chip's tools. The release was built at 8
threads only.

Release 1.2
===========

Runs
----

Release 1.2 is release 1.1 with the SRAM read ECO (run record "SRAM reads
without held data (ECO)"). ``make signoff`` now rebuilds release 1.1 and signs
it off with its own configuration, applies the ECO to its routed database
with a timing round, and signs the result off with the ECO's configuration,
which also compares the committed views. The own checks and the chip-feed
configuration run on the ECO's layout and patched RTL.

Run 27 is the ECO configuration's sign-off of the final layout in the
project's workspace with ``--record``, at 8 threads, at commit 8dbdd54. Its
figures went into runs/signoff.csv, and its views were committed with it.
The same configuration then passed under the release bars in the workspace,
with its eleven faults.

Run 28 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
f369497, the release commit, beside the project's workspace, with an empty
build folder. It took 35 min 32 s at 8 threads. Both configurations passed
under the release bars. The lock check compared the locked limits, the
rebuilt check compared the five committed views with those just built, and
the record check held each configuration's figures to runs/signoff.csv. Its
figures equal run 27's, and every view it built is the same, byte for byte,
as the workspace's build of the same layout. The commits after the release
commit change only documents and records.

Report lines
------------

The last lines of ``make signoff`` in run 28, and items of the ECO
configuration's release checks, are given below::

    signoff: release 1.1 SIGNOFF PASS dsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: SRAM read ECO SIGNOFF PASS dsu_sram_read: 32 passed; not applicable: antenna, levels
    signoff: own checks and chip-feed drop of the ECO's layout passed
    sim-fourstate: pass
    sim-lanes8: stalls: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    SCAN PASS 16 chains flushed over 1071 shift cycles at 10.0 ns
    check_floorplan: all 22 checks passed on .../sram_read_eco/6_final.def
    Verdict: EQUIVALENT (exit 0)
    mac_loop_slack: pass, worst setup slack 103.7 ps over 68 endpoints

    lock     files               0 of 1 locked files are missing or changed
    rebuilt  views/dsu.lef       equals build/views/dsu.lef
    frozen   placement           0 changes
    frozen   clock_tree          0 changes
    frozen   listed              0 frozen.except names that match no change
    goals    cells_added         266 (at most 350)
    goals    cells_removed       9 (at most 20)
    goals    nets_rerouted       637 (at most 1000)
    faults   release_1_1_reads   caught by bench:run/test=random,seed=1: BENCH FAIL
    ir       drop/VSS            0.43222 % (at most 3), 2.72 mV at u_rbuf.u_sram_low.u_sram (138.38, 23.472)
    ir       drop/VDD            0.45968 % (at most 3), 2.9 mV at clkbuf_leaf_19_clk (54.324, 89.37)
    chip-feed ir drop/VSS        1.2643 % (at most 3), 7.96 mV at u_abuf.u_sram_high.u_sram (37.66, 73.104)
    chip-feed ir drop/VDD        1.0059 % (at most 3), 6.34 mV at u_rbuf.u_sram_high.u_sram (138.38, 58.56)

Release 1.1's configuration no longer compares the views, which are release
1.2's, so its rebuilt check had nothing to judge. Its release faults of the
routed layout now name release 1.1's layout explicitly.

Views
-----

The sha256 checksums of the views of run 28 are given below::

    2206471244781f9c4f0ecdc71fc6a0ea4a9044eac8506039a3a9bca83fa5b898  dsu.gds
    c7dd5ac614523a0e375a5fc7f8351358d0c11f507a6ed01f5fa333cfec75d43f  dsu.lef
    7d8b65f48c97f254bace740a7bcc5e170125240593c799fc69bb22513aff225a  dsu.v
    33f26539c611555825cf4036fd2f1dc871b7c710cdadd1f175220fbf8aaf38fd  dsu_slow.lib
    7758fd10bb8a1da6398e8b301fb85f29521c062c81193aeaa2b9c585305f4b42  dsu_fast.lib
    8c11938df8352342fea20a85a4c58cb0d2e6eb513fc28ea725047f6682be6e29  dsu_shift_slow.lib
    b8d76ab9432d4632c85619f77ec69633405fc712dd41e1a98f8261c47182b590  dsu_shift_fast.lib
    b8f64f1e5a2f3b0b1f7d3c9dd46bf4c9d797de40f594dfcb4a19935eaa627b98  dsu_slow.spef
    5171492c50062710fbc44a568733a928787012c6d11ec4e2d5f60a252d82e877  dsu_fast.spef
    5d4f4a35dc64120be54dc6418770e6c49118d02bf095398874f4cf9099638a11  dsu_func.sdc
    52c71ee89e19d3ee9a43a21ea3cc831f487f8e29ab22a10f099e233e41146f4f  dsu_shift.sdc
    eda06ac5862a3167647b9f7131e96664cdd57c575f2d0c3b33798e70d79faef1  dsu_scan_chains.txt

The LEF's 608 pin sections equal release 1.1's, and only its obstructions
changed. ``make views-check`` passed on the views of run 27's layout against
run 27's sign-off.

Release 1.1
===========

Runs
----

Release 1.1 keeps the RTL, the constraints and the frozen outline of release
1.0 and changes its layout in three ways: the power grid for the chip feed
(run record "Power grid for the chip feed"), six groups of spare cells and
an ECO setup margin of 40 ps (run record "Spare cells for metal-only ECOs").
It adds the timing models of the shift mode (run record "Hand-off views read
back"), and ``make signoff`` now also runs the chip-feed configuration, whose
goal holds the macro's own drop to 2.0%.

Run 25 is ``make signoff SIGNOFF_ARGS=--record`` in the project's workspace
at commit ce0369d, at 8 threads, which took 16 min 55 s. It rebuilt the
layout and the views from nothing. Every check passed but the rebuilt check,
which failed on all five committed views, since they were still those of
release 1.0. Its figures went into runs/signoff.csv. The five views of run
25 and the pin table generated from its LEF were then committed as commit
c437cba, the release commit, with the views check's partners clocked at
sign-off's mean arrival (commit 79ab390, section Release 1.1 layout of the
views record).

Run 26 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
c437cba beside the project's workspace, with an empty build folder and an
empty home folder. It took 18 min 3 s. The lock check compared the locked
limits, the rebuilt check compared the five committed views with those just
built, and the record check held the figures to runs/signoff.csv. Its
figures equal run 25's, and every view it built is the same, byte for byte,
as run 25's. The commits after the release commit change only documents and
records.

Report lines
------------

The last lines of ``make signoff`` in run 26, and the items of its release
checks, are given below::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 74 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsu: 31 passed; not applicable: frozen, antenna, levels
    sim-fourstate: pass
    sim-lanes8: workload: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-lanes8: offsets: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-lanes8: basic: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    SCAN PASS 16 chains flushed over 1065 shift cycles at 10.0 ns
    check_floorplan: all 22 checks passed on .../base_eco/6_final.def
    mac_loop_slack: pass, worst setup slack 103.7 ps over 68 endpoints
    PASS  placement    4 of 4 items passed, 15 s
    PASS  bench        13 of 13 items passed, 31 s
    PASS  power        3 of 3 items passed, 170 s
    PASS  ir           2 of 2 items passed, 225 s
    PASS  goals        6 of 6 items passed, 0 s
    signoff: sign-off SIGNOFF PASS dsu: 31 passed; not applicable: frozen, antenna, levels; own checks and chip-feed drop passed

    lock     files               0 of 1 locked files are missing or changed
    rebuilt  views/dsu.lef       equals build/views/dsu.lef
    rebuilt  views/dsu_slow.lib  0 entries differ from build/views/dsu_slow.lib
    rebuilt  views/dsu_fast.lib  0 entries differ from build/views/dsu_fast.lib
    rebuilt  views/dsu_shift_slow.lib  0 entries differ from build/views/dsu_shift_slow.lib
    rebuilt  views/dsu_shift_fast.lib  0 entries differ from build/views/dsu_shift_fast.lib
    faults   spare_group         the command exited with 2 and printed 'pack missing'
    ir       drop/VSS            0.43175 % (at most 3), 2.72 mV at u_rbuf.u_sram_low.u_sram (138.38, 23.472)
    ir       drop/VDD            0.45952 % (at most 3), 2.89 mV at clkbuf_leaf_19_clk (54.324, 89.37)
    chip-feed ir drop/VSS        1.2641 % (at most 3), 7.96 mV at u_abuf.u_sram_high.u_sram (37.66, 73.104)
    chip-feed ir drop/VDD        1.0051 % (at most 3), 6.33 mV at u_rbuf.u_sram_high.u_sram (138.38, 58.56)
    chip-feed goals ir_drop_pct  1.2641 (at most 2)

The other nine faults printed the same lines as in release 1.0. The figures
of the run::

    bench_add_words_per_cycle=1 bench_move_words_per_cycle=1 bench_mul_cycles=36
    synth_cells=27309 die_area_um2=13109 core_area_um2=12606 cell_area_um2=4722.1
    wire_length_um=2.3225e+05 power_mw=52.104 period_ns=1.25 setup_slack_ns=0.059784
    hold_slack_ns=0.010048 timed_endpoints=24314 exceptions=2 excepted_endpoints=0

Margins
-------

The main figures of both releases are given in the following table, from
their clean-clone release runs.

==========================================  ================  ================
Figure                                      Release 1.0, 23   Release 1.1, 26
==========================================  ================  ================
setup at SS                                 +40.0 ps          +59.8 ps
hold at FF                                  +10.1 ps          +10.0 ps
hold at SS                                  +27.7 ps          +23.8 ps
shift setup at SS                           +5,363 ps         +5,358.9 ps
multiply-accumulate loop at SS              +123.2 ps         +103.7 ps
clock skew                                  24.6 ps           22.8 ps
routed utilization                          50.9%             51.2%
standard-cell area                          4,683.1 um2       4,722.1 um2
static drop, pins fed, VSS and VDD          1.58%, 1.29%      0.43%, 0.46%
static drop, chip feed, VSS and VDD         2.90%, 2.45%      1.26%, 1.01%
power on the workload at SS                 52.16 mW          52.10 mW
==========================================  ================  ================

Setup gained 19.8 ps on the new placement. The ECO stage added 15 hold cells
and changed no setup path, so its new setup margin of 40 ps did not act in
this run. Hold at FF lost 0.1 ps: the ECO repairs to 10 ps on sign-off's
extraction of the routed layout, and the layout after its repair reads
+10.0 ps. The multiply-accumulate loop lost 19.5 ps and keeps +103.7 ps.
Its slack moves with the placement, since it read +72.7 ps in development
run 24e with the new grid alone and +162.4 ps in run 24c with the spares
alone. Hold at SS lost 3.9 ps.

The path that bound release 1.0, ``u_seq.capture[3]`` to
``u_seq.queue[0][95]``, now has +122.5 ps, and the worst from the same
register (+115.8 ps) ends at ``u_seq.queue[0][94]``. The worst path of
release 1.1 comes from the ``cpl_ready`` port, with its budget of 680 ps,
into ``u_seq.stores_done[4]`` (+59.8 ps), and the next from
``u_seq.edit_start_q`` into ``u_edit.out_bytes[26]`` (+66.3 ps). Counted in
the final netlist, 1,928 of the sequencer's 2,102 flip-flops are six clock
buffers from ``clk`` and 174 are seven. The same count in the final netlist
of release 1.0 gives 1,688 at seven and 414 at eight. Sign-off's path
reports show one more row, for the ``clk`` port. Neither the grid nor the
spares made the sequencer's tree deeper or its paths slower.

Views
-----

The views of run 26, as ``make views`` printed their sha256 checksums, are
given below. Run 25 built the same bytes::

    029328b521a8c64d1e6228ecba6d5feca87ae44c71461bff53fe87c8303ba89a  dsu.gds
    98ca36d2cb1d112ac1b6a21b540884c7e6603cd00938f22e85d5e85fd41f421a  dsu.lef
    7e4ca823399fc78f6ffb83b5e07f7b23101883cd0f1afb757ca106c864b25328  dsu.v
    0f31d3755a79790edca29352be61eeb77b74360f0c4c741cf94829dcf025e817  dsu_slow.lib
    ed61bed073cc5745158f01a347238bec688ac2a0277c2b1331ebe512a1626c1e  dsu_fast.lib
    22b43e7fe5984c8808d14be92262eb85448dfa62ede44293f72f58e3cea5cfde  dsu_shift_slow.lib
    b1a8919750e4f917ac86a3873b64719884b06411b0a4f3307d22658fe7573832  dsu_shift_fast.lib
    838d1c678f5dec71344666c6293953acdd81d27b86ba2d6112477a60b7588250  dsu_slow.spef
    9c6b5cebbf8493c8b63c31c58af75721fb7edbe3ab392c2b2ae9ddeb22279ab3  dsu_fast.spef
    d97da83d9919a22f09b9e61ea49215c43846e4312be7f7d7fa3288758c0ca9da  dsu_func.sdc
    830f0e998d9c15842596cdba088f4dd6d5cce4adde54120a6fecde5d93f6b869  dsu_shift.sdc
    1d7694cd49671cb867a65a778df22ed0424704ccca5fae6a92d59f17320557d9  dsu_scan_chains.txt

``make views-check`` passed on the views of run 25 against that run's
sign-off, and again in the clean clone of run 26 against run 26's sign-off,
with the same figures. ``make signoff`` does not run it, so it was run by
hand after the release run.

Not checked
-----------

The DRC deck ran on 36 of the die's 150 windows, as sign-off draws them.
Timing and power at the SRAMs rest on their typical-only view and are
estimates, and so are the drops. The chip-feed drop rests on an assumed
strap pitch of 45.6 um. No metal-only ECO has been made with the spare
cells. The SPEF, SDC and GDS views are not read back by the chip's tools,
and the views check's partner clock rests on a reading of sign-off's mean
arrival (views record). Both releases were built at 8 threads only.

Release 1.0
===========

Runs
----

Release 1.0 is the layout signed off in runs 20 and 21 (run record "Register
file change laid out and signed off"), with its hand-off views committed in
``views/`` and compared by sign-off, and a fault planted for each of the
project's own checks. The release bars of sign-off run every check and every
fault, and allow nothing to be open.

Run 22 is the release sign-off in the project's workspace, on the layout of
run 20 and its views rebuilt by ``make views``, with the same build inputs as
the release commit::

    signoff run signoff/dsu.toml -j 8 --release --out build/signoff/dsu-release

It took 8 min 35 s, and its figures equal run 20's. The lock check compared
the locked limits, and the record check held the figures to
runs/signoff.csv.

Run 23 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of the
release commit 8d6b2a0, with an empty build folder. It
rebuilt the layout and the views from nothing, ran sign-off with the release
bars and then the project's own checks. Its lines are in section Release
commit. They could not be part of the release commit itself, so they were
added in the commit after it, which changes only records and the README.

Report lines
------------

The verdict of run 22, and the items of its release checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  faults       9 of 9 items passed, 74 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsu: 31 passed; not applicable: frozen, antenna, levels

    rebuilt  views/dsu.lef       equals build/views/dsu.lef
    rebuilt  views/dsu_slow.lib  0 entries differ from build/views/dsu_slow.lib
    rebuilt  views/dsu_fast.lib  0 entries differ from build/views/dsu_fast.lib
    faults   cpl_valid_no_reset  the command exited with 2 and printed 'FOURSTATE FAIL unknown outputs'
    faults   lanes8_sign_lost    the command exited with 2 and printed 'workload: BENCH FAIL'
    faults   fence_cell          the command exited with 2 and printed 'rf_fence                 FAIL'
    faults   scan_netlist_swap   the command exited with 2 and printed 'SCAN TRACE FAIL'
    faults   scan_def_swap       the command exited with 2 and printed 'scan_chains              FAIL'
    faults   keepout_cell        the command exited with 2 and printed 'keepout_cells            FAIL'
    faults   pin_edge            the command exited with 2 and printed 'misplaced desc_valid'
    faults   mac_period_cut      the command exited with 2 and printed 'mac_loop_slack: FAIL, the loop misses setup'
    faults   scan_enable_tied    the command exited with 2 and printed 'SCAN FAIL 1 of 16 chains mismatch'

The figures of the run::

    bench_add_words_per_cycle=1 bench_move_words_per_cycle=1 bench_mul_cycles=36
    synth_cells=27309 die_area_um2=13109 core_area_um2=12606 cell_area_um2=4683.1
    wire_length_um=2.3296e+05 power_mw=52.161 period_ns=1.25 setup_slack_ns=0.040001
    hold_slack_ns=0.010113 timed_endpoints=24314 exceptions=2 excepted_endpoints=0

The own checks on the same layout are those of run 20 (run record "Register
file change laid out and signed off").

Views
-----

The views of run 22, as ``make views`` printed their sha256 checksums, are
given below. A clean rebuild at 8 threads gives the same bytes for every
view (run record "Hand-off views read back")::

    44d2a23e40a975e6f080e2dd4dcbcf4a875f46e1b3fcc654f4bd030329ab874b  dsu.gds
    a5a74b24922639540fea90ec316bdea7c3e06ceaf5ee5cea18cdd18df07ff3a0  dsu.lef
    8124f75a1c5bc34d62d2b26bf08eaed39dc01505928cec378e1401d112c3401f  dsu.v
    66d2ffae9626d9accac5e4097517e6175f166bad07668a62eec5f779fa2c50c9  dsu_slow.lib
    fdfa78ef49540cae6c80ace28c89cc7b157ed7c6ced27e30aa604d8dd91b616a  dsu_fast.lib
    f4a92bd94d4df10d5c980a9d057a58f1326dff16bf2f2156f2817ec0407ae780  dsu_slow.spef
    97dcf18a18370637f3a915ae05dff97477bb196739cb368b79dd3ffea0a00b42  dsu_fast.spef
    e1ab3504a488f8d631942f91f8c8d2ed82627e4314967d559e152f6e87732a03  dsu_func.sdc
    56c20a519e2ba49cb03c26bfad7e691c7d89001688276807a080e6900f609f56  dsu_shift.sdc
    b5be4a27a6626ade498cfd95fe96ca1ada3eb4fdfa660fdf171af42b385f55cf  dsu_scan_chains.txt

Release commit
--------------

Run 23 on a clean clone of commit 8d6b2a0 took 14 min 1 s. Its figures equal
run 22's (all 95 but the RTL simulation's run time), its views have the
checksums of section Views, and its record check held the figures to
runs/signoff.csv. The lock check is not applicable in a clone outside the
project's workspace; it passed in run 22. The last lines of ``make
signoff``::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  faults       9 of 9 items passed, 79 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsu: 30 passed; not applicable: lock, frozen, antenna, levels
    sim-fourstate: pass
    sim-lanes8: workload: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-lanes8: offsets: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-lanes8: basic: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    SCAN PASS 16 chains flushed over 1065 shift cycles at 10.0 ns
    check_floorplan: all 21 checks passed on .../base_eco/6_final.def
    mac_loop_slack: pass, worst setup slack 123.2 ps over 68 endpoints
    signoff: sign-off SIGNOFF PASS dsu: 30 passed; not applicable: lock, frozen, antenna, levels; own checks passed

Not checked
-----------

The DRC deck ran on 36 of the die's 150 windows, as sign-off draws them.
Timing and power at the SRAMs rest on their typical-only view and are
estimates, and the drop with a chip feed rests on an assumed strap pitch.
The SPEF, SDC and GDS views are not read back by the chip's tools, and the
shift mode is not timed from the Liberty models, which cover the functional
mode only.
