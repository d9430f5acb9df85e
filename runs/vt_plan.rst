.. =============================================================================
.. vt_plan.rst  Run record: threshold voltage plan on the routed layout
.. =============================================================================

======================
Threshold voltage plan
======================

.. sectnum::

Cause
=====

Release 1.5 (run 33) leaks 1.022 mW at SS on the workload at the 900 MHz
grade, of which the six SRAMs give 0.773 mW and the standard cells
0.2487 mW. The target of release 1.6 is half of the standard cells' share,
at most 0.1243 mW, with setup at SS at the ECO margin of 40 ps or more, hold
at FF and SS, and no new routing. ``make vt-mix`` now bins every cell by
class, flavor and worst setup slack on any pin, and adds each class's
leakage from sign-off's instance list. On run 33's netlist and extraction
it gave these lines::

    class       vt       <40   40-60  60-100 100-200 200-400   >=400   uncon   cells   leakage
    flop        L          1      21     714    1877    2579     514       0    5706    133.81
    clock_tree  L          0      18      65      69     127      26      12     317     13.78
    buffer      SL         0      41     113       0       0       0      24     178     16.50
    buffer      L          1      36     500     257      51       0      73     918     11.38
    logic       SL         1      84     268       0       0       0       0     353     23.19
    logic       L          3     100    1323     310      46       5       0    1787     19.93
    logic       R          2      93    2332    4337    5021    2217       0   14002     19.78
    standard-cell leakage at SS 0.2487 mW

Every flip-flop is LVT, and together they give 54 % of the leakage. All
but 22 of them have 60 ps of slack or more. The SLVT cells give another
16 % from 1.7 % of the cells. The plan that follows from this, and the reasons for each class, are
in the specification (section Threshold voltage plan).

Stage
=====

The timing ECO (``flow/eco.tcl``) swaps flavors after its setup and hold
repair, on sign-off's extraction of the routed layout. The R, L and SL twins
share footprint and pins, so only the GDS changes. The development runs
below start from a copy of run 33's routed database before the ECO
(``base/6_final.odb``) and sign-off's extraction of it
(``build/signoff/dsu_900-routed``). Each runs ``flow/eco.tcl`` as ``make
flow-eco`` does, at 4 threads, under a flow variant of its own (``vt34v1``
and so on), then the flow's report and GDS steps. Each measured layout was
timed and its power taken by::

    signoff run signoff/dsu_900.toml --only slack,electrical,power \
        -D layout=vt34vN --out build/signoff/vt-34vN -j 4

Leakage is summed from ``power/instances.tsv`` without the SRAMs and fill.
The figures of runs 34v6 and 34v7, which sign-off did not time, are
estimates from each master's mean leakage in the instance lists of runs 33,
34v1 and 34v5. The same estimate gave run 34v8, whose list it does not
include, within 0.1 uW of sign-off's figure. The following table
gives the runs.

=====  ===============================================  =======  =========  =========  =========  ========
Run    Stage                                            Swaps    Taken      Leakage    Setup at   Hold at
                                                        kept     back       (mW)       SS (ps)    FF (ps)
=====  ===============================================  =======  =========  =========  =========  ========
33     release 1.5, SLVT to RVT or LVT at 60 ps                             0.2487     +42.8      +10.1
34v0   no swap, the ECO's timing only                   0                              +40.4      +10.1
34v1   most slack first, take-back on the path's nets   6,724    731        0.1448     +41.9      +10.1
34v2   router's recovery, sizes held, 50 ps             0                              +40.4      +10.1
34v3   router's recovery, sizes held, 40 ps             0                              +40.4      +10.1
34v4   router's recovery, sizes free, 50 ps             454      1,209                 +40.9      +10.1
                                                                 resized
34v5   SLVT first, flip-flops, then the rest; side      6,053    564        0.1518     +41.9      +10.0
       inputs and clock leaves taken back too
34v6   as 34v1 with the take-back of 34v5               6,554    901        0.148      +40.4      +10.1
                                                                            estimate   (ECO)      (ECO)
34v7   as 34v6 with a guard band of 3 ps                6,581    977        0.147      +40.4      +10.1
                                                                            estimate   (ECO)      (ECO)
34v8   SLVT to LVT, then LVT to RVT; a failing path's   7,131    135        0.1245     +43.2      +10.0
       own swaps taken back first
34v9   as 34v8, repeated while it keeps more swaps      7,204    140        0.1231     +42.7      +10.0
=====  ===============================================  =======  =========  =========  =========  ========

Runs 34v0, 34v2 to 34v4, 34v6 and 34v7 give the ECO's own timing, on
sign-off's extraction before the ECO, in place of sign-off's.

Run 34v1 took back the swaps on each failing path's cells and nets, and
then on the clock leaves of both ends as well, since a flip-flop of the
higher flavor loads its leaf less (0.448 against 0.461 fF on ``CLK``) and
moves the capture clock. The ECO's setup still fell from 40.4 to 40.2 ps.
The first run of 34v5 lost 1.4 ps on the path from ``u_seq.capture[45]`` to
``u_seq.queue[2][92]`` with no swapped cell on it, on its nets or on its
leaves. Its delays were unchanged up to ``_31407_`` (``NAND2x1``), whose
output slew rose from 54.3 to 59.4 ps at the same load::

    34v0         2.0   54.3   25.1  907.1 ^ _31407_/Y (NAND2x1_ASAP7_75t_L)
    34v5, first  2.0   59.4   25.1  907.3 ^ _31407_/Y (NAND2x1_ASAP7_75t_L)
                                   39.0   slack (MET)

The timer carries the worst slew of all input arcs to the output, so a
slower cell on the side input made every later stage slower. From the
second run of 34v5 on, a failing path also takes back the swaps on every
net of its cells, side inputs included, which brought setup back to the
40.4 ps that the repair left.

Run 34v5 shows that giving the SLVT cells the first claim on slack, with
RVT tried first, costs more than it saves. Each SLVT cell that went to RVT
used the slack of several flip-flops, and 1,162 flip-flops stayed LVT
against 742 in run 34v1. Run 34v8 takes one step at a time: SLVT to LVT,
which saves six sevenths of an SLVT cell's leakage for the least delay,
then LVT to RVT for every cell. It also takes back only a failing path's own
swaps where it has any, which cut the take-backs from 901 to 135. Run 34v9
repeats the passes while they keep more swaps, and is the stage as
committed. Its report (``7_eco.txt``)::

    repaired    setup SS   40.4 ps, TNS     0.0 ps, hold SS   25.5 ps, hold FF   10.1 ps
    vt          pass 1: 7131 swaps kept, 135 taken back in 3 rounds
    vt          pass 2: 7204 swaps kept, 140 taken back in 4 rounds
    vt          pass 3: 7204 swaps kept, 140 taken back in 4 rounds
    swapped     setup SS   40.4 ps, TNS     0.0 ps, hold SS   33.5 ps, hold FF   10.0 ps
    vt          own: {SL to L} 473 {L to R} 6427 {SL to R} 304 {L to SL} 1 {R to L} 1
    repair      25 cells added, 0 resized, 25 placed anew, 50 nets routed again

The two changes to a lower flavor are the setup repair's own, made before
the stage. The stage takes about 2.5 minutes at 4 threads (161 s for the
whole ECO of run 34v9, against 6 s for run 34v0).

The router's own power recovery was tried in runs 34v2 to 34v4. With sizes
held it changed no cell, at a setup target of 50 or 40 ps. With sizes free
it resized 1,209 cells, so 2,379 nets would be routed again, and changed the
flavor of 454, 130 of them to a lower threshold. The own swap by slack is
kept, and the router's recovery stays an option of the stage
(``ECO_VT_METHOD``) with sizes held.

Guard band
==========

The swaps are timed on sign-off's extraction of the layout before the ECO.
Sign-off times the result on its own extraction of the layout after it,
where the repair's 25 hold cells and 50 rerouted nets are extracted. Run
34v5's database was timed both ways in one session with the layout's
constraints. Of the 7,350 endpoints under 150 ps, the slack changed by
-9.0 ps at worst, -4.3 ps at the 0.1 % point and -2.7 ps at the 1 % point,
and by +22.2 ps at best. The guard band of 10 ps above the margin of 40 ps
covers the largest change seen.

Result
======

The following table gives sign-off's figures for run 33 and run 34v9 at the
900 MHz grade, with the cell counts of ``make vt-mix`` and the floorplan
check.

================================  ==============  ==============
Figure                            Run 33          Run 34v9
================================  ==============  ==============
Standard-cell leakage at SS       0.2487 mW       0.1231 mW
Leakage at SS with the SRAMs      1.022 mW        0.897 mW
Power on the workload at SS       56.41 mW        55.94 mW
Flip-flops RVT                    0 of 5,737      5,286 of 5,737
SLVT cells                        531 (1.7 %)     380 (1.2 %)
Setup at SS                       +42.8 ps        +42.7 ps
Hold at FF                        +10.1 ps        +10.0 ps
Hold at SS                        +25.6 ps        +33.4 ps
Shift mode setup, hold at FF      +5,452.7,       +5,442.6,
                                  +10.1 ps        +10.0 ps
================================  ==============  ==============

Sign-off's lines for run 34v9::

    PASS  electrical   13 of 13 items passed, 210 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  power        3 of 3 items passed, 265 s
    figures: power_mw=55.943 period_ns=1.111 setup_slack_ns=0.042749 hold_slack_ns=0.010012

``make vt-mix SIGNOFF_OUT=build/signoff/vt-34v9`` gives::

    class       vt       <40   40-60  60-100 100-200 200-400   >=400   uncon   cells   leakage
    flop        L          1     136     136      98      57      23       0     451     10.43
    flop        R          0      99     733    2158    1848     417       0    5255     17.53
    clock_tree  L          0      71      37     120      56      21      12     317     13.78
    buffer      SL         0     102      12       0       0       0       8     122      9.62
    buffer      L          1     356      93       4       1       0     108     563      9.15
    logic       SL         1     252       5       0       0       0       0     258     17.31
    logic       L          3    1019     263       2       0       0       0    1287     14.37
    standard-cell leakage at SS 0.1231 mW

The same layout at the 800 MHz grade (``signoff run signoff/dsu.toml
--only slack,power -D layout=vt34v9 --out build/signoff/vt-34v9-800 -j 4``)
gives setup of +181.7 ps against +181.8 ps, hold at FF of +10.0 ps, the
same leakage, and 51.85 mW on the workload against release 1.5's 52.28 mW.

The target is met with 1.2 uW to spare. The clock tree, kept LVT by the
plan, is now the largest LVT class (13.8 uW). Of the 451 flip-flops that
stay LVT, 178 show 100 ps or more in the functional mode, which ``make
vt-mix`` times. They are held by the scan paths, which the layout's
constraints also time at the functional period, by hold, or by a take-back.
Which of these holds each one was not traced.

Floorplan check
===============

The routed floorplan check's rule that every flip-flop is LVT is replaced by
two rules of the plan: every flip-flop RVT or LVT, and every cell of the
clock network (traced from ``clk`` through buffers, inverters and gates)
LVT. On run 34v9's DEF both pass::

    flops_vt                 pass  5286 of 5737 RVT, 0 off the plan                 RVT or LVT, no SLVT
    clock_vt                 pass  0 of 344 not LVT                                 clock tree and gates LVT

It was seen to fail on a copy of run 34v5's DEF in which the flop
``reset_first`` was given ``SDFHx1_ASAP7_75t_SL`` and the root buffer
``clkbuf_0_clk`` ``BUFx12f_ASAP7_75t_R`` (``make check-floorplan-routed
ROUTED_DEF=...``, exit 2)::

    flops_vt                 FAIL  4574 of 5737 RVT, 1 off the plan {reset_first$_DFF_P_} RVT or LVT, no SLVT
    clock_vt                 FAIL  1 of 344 not LVT clkbuf_0_clk                    clock tree and gates LVT
    check_floorplan: 2 of 25 checks failed on build/check_bad/6_final.def

Not run
=======

These are development runs on release 1.5's layout. Release 1.6's RTL builds
a new layout, whose leakage and slack will differ, and the margin of 1.2 uW
on the target is small. Sign-off's slack, electrical and power checks ran at
the 900 MHz grade, slack and power at the 800 MHz grade, and the equivalence
check proved run 34v9's final netlist equal to the RTL (``make equivalence
EQ_NETLIST=build/flow/results/asap7/dsu/vt34v9/6_final.v``, verdict
EQUIVALENT). Gate-level simulation, DRC, LVS, the drop and the views were
not run on these layouts. The buffers of the scan enable tree are timed at
the functional period by the layout's constraints, so 116 of them keep LVT
or SLVT, although the functional mode holds ``scan_en`` constant.

Release 1.6's layout
====================

The stage was then run on the layout of release 1.6's RTL, whose clock gates
add clock buffers and whose first ECO had more cells on its tight paths. The
following development runs each ran ``make eco`` on the same routed layout
of the flow at 8 threads and sign-off's slack, electrical, clock and power
checks at the 900 MHz grade on the result. Leakage is that of the standard
cells at SS, from sign-off's instance list.

=======  ===================================================  ==========  ========  ========
Run      ECO                                                  Leakage     Setup     Hold FF
                                                              (mW)        SS (ps)   (ps)
=======  ===================================================  ==========  ========  ========
34a2     no swaps (release 1.5's stage, SLVT cells only)      0.2657      +41.9     +10.0
34a3     clock tree built in RVT, no swaps                    0.3207      +37.2     +10.3
34a4     swaps as run 34v9                                    0.1432      +43.2     +10.5
34a5     setup of the swaps with the scan enable held off     0.1278      +35.1     +10.7
34a8     two rounds, the second repairing and routing again   0.1274      +42.0     +10.5
34a9     as 34a8, second round with a guard band of 2 ps      0.1190      +36.0     +10.1
34a12    swaps after the routing, second round of swaps only  0.1175      +41.7     +10.7
=======  ===================================================  ==========  ========  ========

An RVT clock tree (run 34a3) cut the tree's leakage from 18.8 to 3.9 uW, but
the longer insertion delay cost about 20 ps of setup, which repair bought
back with 1,086 SLVT cells. The plan keeps the tree LVT.

Run 34a4 left 675 flip-flops and 226 buffers LVT or SLVT that ``make
vt-mix`` shows with 60 ps of slack or more, or untimed in the functional
mode. The layout's constraints time the scan enable at the functional
period, so every scan flip-flop's enable pin and the scan enable's tree had
paths that neither mode has. Run 34a5 judges setup with ``scan_en`` held at
0, as sign-off's functional mode holds it, and hold with it free, which
covers the shift paths. Leakage fell to 0.1278 mW, but sign-off read setup
at +35.1 ps, where the stage had timed +41.2 ps.

The cause was found in the router's log of the ECO:

    [WARNING GRT-1278] This incremental session removed the detailed wires
    of 16328 net(s) whose global routes it kept

The swaps ran inside the incremental routing session that the repair opens,
and the session took every net of a swapped cell for a changed one and
routed it again. The worst path, ``u_seq.edit_start_q`` to
``u_edit.out_bytes[26]``, read +50.5 ps on sign-off's extraction before the
ECO and +35.1 ps after it, with the same netlist. A second round of the ECO
on sign-off's extraction of the first round's layout (run 34a8) repaired
setup to +42.0 ps, but a second round that routed again moved other paths
(run 34a9, +36.0 ps at ``u_rbuf.u_sram_high`` after +42.9 ps in the round's
own timing).

In run 34a12 the swaps come after the routing, so a change of flavor moves
no wire (59 nets routed again in the first round, all of them the repair's).
Sign-off's extraction of the first round's layout then read +41.2 ps, the
stage's own figure. The second round takes that extraction and changes
thresholds only, with a guard band of 2 ps, since it times the very wires
that sign-off reads: 541 swaps (458 LVT to RVT, 72 SLVT to LVT, 11 SLVT to
RVT). Sign-off read +41.7 ps of setup, +10.7 ps of hold at FF and 0.1175 mW
of standard-cell leakage, against the target of 0.12435 mW. The release run's
figures are in the run record "Release".
