.. =============================================================================
.. release.rst  Run record: release 1.0 under sign-off's release bars
.. =============================================================================

======================================
Release 1.0 under the release bars
======================================

.. sectnum::

Runs
====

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
============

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
=====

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
==============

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
===========

The DRC deck ran on 36 of the die's 150 windows, as sign-off draws them.
Timing and power at the SRAMs rest on their typical-only view and are
estimates, and the drop with a chip feed rests on an assumed strap pitch.
The SPEF, SDC and GDS views are not read back by the chip's tools, and the
shift mode is not timed from the Liberty models, which cover the functional
mode only.
