.. =============================================================================
.. power.rst  Run record: release 1.5's power by class, unit and idle
.. =============================================================================

========================================
Release 1.5's power on workload and idle
========================================

.. sectnum::

Method
======

Release 1.5's workload power is read from run 33, the release run of commit
dc5f521, by ``make power-report`` (``scripts/power_report.py``). The script
takes a sign-off output folder: the figures of its report, the power of each
instance on the workload at SS (``power/instances.tsv``) and the routed
netlist (``layout/final.v``).

The idle figures are development runs 34p1 (900 MHz) and 34p2 (800 MHz), made
by ``make power-idle`` on release 1.5's routed netlist and sign-off's SS
extraction from run 33, at each grade's period::

    make power-idle IDLE_NETLIST=<run 33>/signoff/dsu_900/layout/final.v \
        IDLE_SPEF=<run 33>/signoff/dsu_900/parasitics/SS.spef \
        IDLE_PERIOD_PS=1111 IDLE_DIR=build/power_idle/release_1_5_1111

The 800 MHz run differs in ``IDLE_PERIOD_PS=1250`` and its folder. Both
grades share one layout, so both take the same extraction.

The testbench of ``tests/idle`` drives the routed netlist with the kit's cell
models. ``rst_n`` is held low for four edges and released, and the window
opens 16 cycles after the reset sequence has ended. It lasts 1,000 cycles,
with every valid low, ``st_ready`` and ``cpl_ready`` high and ``scan_en``
low, and every cycle is checked for idle channels. The activity of the window
alone is dumped. The netlist runs in two states from a random start, so a
flip-flop without a reset holds a value rather than an unknown, and the dump
is checked to hold no unknown value. A four-state run of the same window
toggled the same 153 nets, all of them clock nets. The timer reads the SS
libraries of the three thresholds, the SRAM's typical-only view, the routed
netlist, the SS extraction and the functional constraints at the grade's
period, and then the dump.

Sign-off adds the specification's fixed 3 mW for each SRAM (the ``[power]``
setting ``macro_mw``) to the total and to the macro class, but not to the
instance table. The report therefore checks that the table and 18.0 mW make
sign-off's total. The idle figure leaves the fixed power out and states it
beside.

Classes are those of sign-off. The clock class holds the clock tree's
buffers and the clock gates, the sequential class the flip-flops, and the
macro class the SRAMs. Each class reproduces sign-off's figure to 1 uW, and
the report fails when it does not. Synthesis flattens the design and names
most gates by number, so such a gate is charged to the unit of the nearest
named cell that it drives, or failing that, of the nearest one that drives
it. Cells that the layout flow adds form groups of their own: the clock tree
(``clkbuf_*``), hold cells (``hold*``), repair buffers (``rebuffer*``,
``remap*``, ``load_slew*``), port buffers (``input*``, ``output*``,
``scan_out_*_buffer``), spare cells (``spare_*``), and fillers and taps.

All SRAM figures rest on the kit's typical-only SRAM view, so they are
estimates. So are the totals that include them.

Workload
========

The following table gives release 1.5's power on the workload at SS by
class, with leakage apart (mW, run 33).

==============================  ========  ========
Class                           900 MHz   800 MHz
==============================  ========  ========
Clock tree and gates            1.847     1.643
Flip-flops                      4.177     3.716
Logic                           2.209     1.965
SRAM model, dynamic             29.157    25.938
SRAM, fixed 3 mW each           18.000    18.000
Leakage, standard cells         0.249     0.249
Leakage, SRAM model             0.773     0.773
Total (sign-off's figure)       56.412    52.284
==============================  ========  ========

The report's check of the 900 MHz run reads::

    check against the figures                  classes   figures
      total                                     56.412    56.412  ok
      clock                                      1.862     1.862  ok
      sequential                                 4.311     4.311  ok
      combinational                              2.309     2.309  ok
      macro (model and fixed)                   47.930    47.930  ok
    standard-cell leakage 0.2487 mW (leakage 1.0221 less the SRAMs' 0.7734)

The standard cells take 8.482 mW at 900 MHz and 7.573 mW at 800 MHz. The next
table gives them by unit, leakage included (mW). The idle columns are runs
34p1 and 34p2.

================  =====  ========  ========  ========  ========
Unit              Cells  Workload  Workload  Idle      Idle
                         900 MHz   800 MHz   900 MHz   800 MHz
================  =====  ========  ========  ========  ========
``u_seq``         8756   2.423     2.162     2.078     1.855
clock tree        317    1.845     1.642     1.491     1.327
``u_align_a``     2223   0.674     0.601     0.016     0.016
repair buffers    2135   0.550     0.492     0.031     0.031
``u_pack``        2259   0.541     0.483     0.119     0.107
``u_rbuf``        1474   0.466     0.416     0.202     0.180
``u_align_b``     2051   0.463     0.413     0.014     0.014
``u_add``         1975   0.456     0.408     0.154     0.141
``u_abuf``        660    0.284     0.253     0.146     0.130
``u_bbuf``        649    0.213     0.190     0.146     0.130
``u_operand``     601    0.183     0.163     0.187     0.166
port buffers      522    0.102     0.091     0.002     0.002
``u_mac``         1905   0.100     0.090     0.012     0.012
``u_rf``          4064   0.092     0.087     0.047     0.046
hold cells        1072   0.063     0.056     0.001     0.001
``u_edit``        786    0.020     0.018     0.008     0.008
others            33     0.005     0.004     0.003     0.003
spare cells       496    0.001     0.001     0.001     0.001
================  =====  ========  ========  ========  ========

The others are the cells at the top that reach no unit, the two reset
flip-flops among them, and the wrappers of the multiply and edit clock gates. Each SRAM pair takes about 10.0 mW of the
model at 900 MHz and 8.9 mW at 800 MHz, in the workload and in idle alike.

The threshold-voltage mix of the standard cells is given below, from run 33
at 900 MHz. Fillers, decaps and taps are left out of the counts.

=========  =====  ======  ============  ============
Flavor     Cells  Share   Leakage (uW)  Leakage share
=========  =====  ======  ============  ============
RVT        22149  69.3 %  28.7          11.5 %
LVT        9298   29.1 %  180.3         72.5 %
SLVT       531    1.7 %   39.7          16.0 %
=========  =====  ======  ============  ============

The next table splits the same leakage by kind of cell (uW, with the number
of cells).

====================  ============  ============  ==========
Kind                  RVT           LVT           SLVT
====================  ============  ============  ==========
Flip-flops                          133.8 (5706)
Clock tree and gates                14.5 (344)
Logic                 27.2 (20860)  31.3 (2969)   39.7 (531)
Hold cells            1.0 (1072)
Spare cells           0.4 (217)     0.7 (279)
====================  ============  ============  ==========

Idle
====

The following table gives the idle power at SS (mW, development runs 34p1
and 34p2). The specification's fixed 3 mW for each SRAM, 18.0 mW in all, is
left out.

==============================  ========  ========
Class                           900 MHz   800 MHz
==============================  ========  ========
Clock tree and gates            1.484     1.319
Flip-flops                      2.894     2.572
Logic                           0.000     0.000
SRAM model, dynamic             29.055    25.824
Leakage, standard cells         0.279     0.279
Leakage, SRAM model             0.773     0.773
Idle power                      34.487    30.769
With the fixed 18.0 mW          52.487    48.769
==============================  ========  ========

The lines of run 34p1 read::

    IDLE PASS 1000 cycles, every channel idle and ready
    activity
      vcd            137387 pins
      unknown          1284 pins
      clock            3406 pins
      annotated      137387 of 142077 pins, 96.7 %
    power_idle: done, 34.487 mW at 1111 ps
      total 34.487 mW: standard cells 4.658, SRAM model 29.828 (typical-only,
      an estimate), fixed SRAM 18.000 (6 SRAMs, left out)

The 3,406 pins on the free-running clock nets take the clock's own activity,
which the dump agrees with. Of the 1,284 pins without activity, 1,244 are the
SRAMs' read-data pins and their loads, which the timer does not match in the
dump. Every read enable is low in the window, so they do not toggle.

Standard-cell leakage is 0.279 mW in idle, against 0.249 mW on the workload,
because leakage depends on the state that the cells hold.

Where the power goes
====================

The SRAM model is 29.9 mW of the 38.4 mW that the instances draw on the
workload at 900 MHz, and 29.8 mW in idle. It is nearly all internal power on
the clock pins. In idle every read and write enable is low, yet the six SRAMs
draw as much as on the workload, so the model's power is paid on every edge
of ``rclk`` and ``wclk``. On the workload the read enables are high in 34 %
to 68 % of the time and the write enables in 33 % to 66 % (sign-off's
activity of run 33), 54 % on average over the twelve pins. Clocks gated to
the accesses would therefore cut the model's dynamic power by roughly 13 mW
on the workload, which alone would pass the workload target of 50.8 mW, and
by nearly 29 mW in idle.

Without the SRAMs' clock power, idle would be about 5.4 mW at 900 MHz, under
the idle target of 6.9 mW (80 % below 34.49 mW) but with little margin. The
rest is the flip-flops on the free-running clock and the tree that feeds
them. Only the gated clocks stop in idle: of the dump's nets, just the main
clock tree and the SRAM clock nets toggle. The sequencer's 2,125 flip-flops
take 2.08 mW, and the stream buffers, the operand register, the adder and the
packer another 0.95 mW. The clock tree's trunk and leaves take 1.49 mW. Gating
these registers while nothing is in flight removes most of the 2.9 mW of
flip-flop power and part of the tree's.

Leakage of the standard cells is 0.249 mW on the workload, and the target is
at most 0.124 mW. The LVT flip-flops give 134 uW, 54 % of it. In the kit's SS
library a scan flip-flop (SDFHx1) leaks 1.9 nW as RVT, 12.7 nW as LVT and
80.8 nW as SLVT, averaged over its states. RVT flip-flops would leak about
20 uW, which leaves about 0.135 mW, still above the target. The 531 SLVT
cells give another 40 uW, and moving those that have the slack to LVT or RVT
closes the rest. The clock tree and the LVT logic give 46 uW more.

The combinational logic on the workload (2.2 mW dynamic) and the repair
buffers (0.55 mW) are small beside these, and no change is derived from them.

Checks seen to fail
===================

The report was run on bad copies of run 33's inputs (development run 34p3).
A table with the power of ``clkbuf_0_clk`` doubled failed the sum::

    total                                     56.416    56.412  MISMATCH
    internal                                  34.491    34.487  MISMATCH
    clock                                      1.866     1.862  MISMATCH
    power_report: FAIL, the classes do not add up to the figures: total, internal, clock

A table with one line cut short, one without an instance of the netlist and
a missing run folder failed with ``unparsed line``, ``1 instances of the
netlist are not in the table`` and ``no run folder``.

The idle power was run with the dump's scope misnamed (development run
34p4). The timer annotated no pin, and the run failed::

    annotated           0 of 142077 pins, 0.0 %
    power_idle: FAIL, the activity annotates 0.0 % of the pins, under 95 %

A missing extraction failed with ``IDLE_SPEF is not given or can't be
read``.

Not checked
===========

The idle activity comes from a run without cell delays, so glitches are left
out, as they are in sign-off's workload power. The SRAM figures rest on the
kit's typical-only view and are estimates. The idle window starts from one
random start state (seed 1), and the leakage in idle depends on it. The
figures of the gated SRAM clocks in the previous section are estimates from
the enables' activity, not from a simulation of a changed design.

Release 1.6
===========

Release 1.6 gates every SRAM port's clock and the registers that run while
nothing is in flight, and applies the threshold voltage plan (run records
"SRAM clock gates and idle unit gates" and "Threshold voltage plan"). The
same scripts measured it on the layout of development run 34w, a clean
rebuild in the workspace, signed off at both grades with the figures that
runs/signoff.csv records (``make power-targets``). The release run's figures
are in the run record "Release". The workload power by class at SS is given
in the following table, in mW, against release 1.5's (run 33).

==============================  =========  =========  =========  =========
Class                           1.5, 900   1.6, 900   1.5, 800   1.6, 800
==============================  =========  =========  =========  =========
Clock tree and gates            1.847      1.761      1.643      1.566
Flip-flops                      4.177      3.438      3.716      3.058
Logic                           2.209      2.195      1.965      1.952
SRAM model, dynamic             29.157     16.407     25.938     14.596
SRAM fixed, 6 x 3 mW            18.000     18.000     18.000     18.000
Leakage, standard cells         0.249      0.118      0.249      0.118
Leakage, SRAMs                  0.773      0.773      0.773      0.773
Total (sign-off's figure)       56.412     42.691     52.284     40.063
==============================  =========  =========  =========  =========

The SRAM model's clock pins now toggle only in cycles that may access them,
which takes 12.75 mW off at 900 MHz. The stream buffers' memories differ,
because the B stream is read and written less often in the workload (A
6.87 mW, B 3.66 mW, result 6.65 mW, SRAM leakage included). The flip-flops
save 0.74 mW where the idle gates stop them between operations.

The idle power by class, from the idle simulation of the routed netlist at
SS on sign-off's extraction, is given in the following table, in mW.

==============================  =========  =========  =========  =========
Class                           1.5, 900   1.6, 900   1.5, 800   1.6, 800
==============================  =========  =========  =========  =========
Clock tree and gates            1.484      0.405      1.319      0.360
Flip-flops                      2.894      0.286      2.572      0.254
Logic                           0.000      0.000      0.000      0.000
SRAM model, dynamic (estimate)  29.055     0.000      25.824     0.000
Leakage, standard cells         0.279      0.148      0.279      0.148
Leakage, SRAMs                  0.773      0.773      0.773      0.773
Idle power                      34.486     1.611      30.769     1.535
==============================  =========  =========  =========  =========

In idle no SRAM clock moves (the idle run now counts the edges at the
twelve SRAM clock pins and fails on any), and what remains is the clock
tree's trunk to the gates, the 329 flip-flops of the port capture, ready,
valid, reset and busy registers, and leakage, of which the SRAMs' model
gives 48 %. The targets, from ``make power-targets``::

    target                             measured      limit  release 1.5   change  verdict (mW)
    workload power, 900 MHz              42.691     50.769       56.410   -24.3 %  pass
    idle power, 900 MHz                   1.611      6.897       34.487   -95.3 %  pass
    standard-cell leakage, SS             0.118      0.124        0.249   -52.7 %  pass
    workload power, 800 MHz              40.063                                   stated
    idle power, 800 MHz                   1.535                  30.769   -95.0 %  stated
    power_targets: pass

The script was seen to fail on release 1.5's own figures, given as the new
release's (all three targets FAIL, development run 34p5).
