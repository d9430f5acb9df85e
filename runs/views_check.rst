.. =============================================================================
.. views_check.rst  Run record: hand-off views read back
.. =============================================================================

==========================
Hand-off views read back
==========================

.. sectnum::

Run
===

The views are those of the closed layout, the layout of commit f15c211 that
sign-off passed in run 20 of the run records. It was built from a clean
build folder with ``make flow-clean``, ``make synth``, ``make flow-final``,
``make eco`` and ``make views`` at 8 threads, as ``make signoff`` builds it,
and gave the routed DEF that run 20 signed off (sha256 ``367a7b2d4ce5...``).
``make views``, ``make views-check`` and ``make pin-table`` of commit fb3e350
then wrote and read the views. Sign-off's port slacks and clock figures came
from ``signoff run signoff/dsu.toml --only slack,clocks -j 4`` on the same
layout (``build/signoff/views-ref``), which passed both checks with run 20's
setup slack of +40.0 ps at SS and hold slack of +10.1 ps at FF.

The shift mode models were added in development run 24v of release 1.1, on
the same layout as rebuilt by run 23 from a clean clone of the release
commit, and compared with that run's sign-off (``build/signoff/dsu``,
SIGNOFF PASS with the release bars). ``make views FLOW_THREADS=4`` then
wrote every view below with the same checksum, and the two shift models
(section Shift mode models). On a new layout, ``make signoff`` followed by
``make views-check`` prints the figures of every table in the sections
Timing model against sign-off and Shift mode against sign-off, and checks
that sign-off's run read the same LEF.

``make views`` printed the following checksums::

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

In run 24v it printed these two lines besides::

    52e9907478d64f86632dc9510b0a4dfda10c9c8ef97b75a3eeb4827339df6159  dsu_shift_slow.lib
    33db4ffc611692af31b3850b7893e1886d27a61429185a70dc7680edee8590d7  dsu_shift_fast.lib

Rebuilds and committed views
============================

Two builds from a clean build folder at 8 threads gave the same synthesized
netlist, the same databases, DEF, netlists and SPEF at every stage, and the
same views, byte for byte, but for the GDS. The two GDS files held the same
records and differed only in the date stamps of the library and of its 251
structures, which the GDS merge takes from the clock of the run. The GDS of
run 20's own build differed from both in the same stamps alone. ``make
views`` now writes the GDS view with those stamps set to zero
(``flow/gds_dates.py``), and the three GDS files then give the same
checksum. A third clean build at 8 threads of commit fb3e350, where this
rule is in place, gave every checksum above again.

The LEF and the two Liberty models are committed in ``views/``. Their first
lines name ``make views`` in place of the writer's own version line, which
would change with every update of the tools. Sign-off's rebuilt check
compares them with the views just built::

    PASS  rebuilt      3 of 3 items passed, 1 s
            pass views/dsu.lef: equals build/views/dsu.lef
            pass views/dsu_slow.lib: 0 entries differ from build/views/dsu_slow.lib
            pass views/dsu_fast.lib: 0 entries differ from build/views/dsu_fast.lib

Pins and keep-out
=================

The first session reads the LEF with the kit's technology, cell and SRAM
LEFs, links the netlist against the slow cells and reads both models. All
seven checks passed::

    pins_LEF        pass  606 pins                  the netlist's 606 ports and directions
    pins_dsu_slow   pass  606 pins                  the netlist's 606 ports and directions
    pins_dsu_fast   pass  606 pins                  the netlist's 606 ports and directions
    supply_pins     pass  VDD POWER VSS GROUND      VDD power, VSS ground
    keepout_pins    pass  none                      no pin on its edges or below M4 over it
    keepout_layers  pass  M1 to M3 free             no M1 to M3 obstruction over 128.64, 76.26 to the north-east corner
    obstructions    pass  M1 13 M2 126 M3 1686      M1 to M3 obstructed outside the keep-out

The pin table generated from the same LEF (doc/pins.rst) gives 407 signal
pins on the north edge, 166 on the west edge and 33 on the south edge. The
easternmost north pin (``st_data``) lies at x = 127.596 um, 1.04 um west of
the keep-out.

Timing model against sign-off
=============================

The model of each corner is timed as a black box in
``tests/views/dsu_wrapper.v``, with a BUFx2_ASAP7_75t_R driving every input,
4 fF on every output and the budgets of the specification's section Timing
budgets. The budgets count from a second clock for the partners' registers,
whose latency is the insertion delay that the model gives (midway between its
earliest and latest arrival) with 5% early and late variation. No derate is
set on the model, whose arcs were written with the block's own derates.

Sign-off's figures are the worst slack of the paths that start at an input of
the group, or end at an output of it, among the slack lines of its timing
report (``timing/func/SS/sta.tsv`` and ``FF``). The figures of both are given
in the following table, in ps, with the difference of the model from
sign-off. They were first taken by a short script outside the project. Since
run 24v ``make views-check`` prints them itself, and on the same layout and
sign-off run it printed every slack of the table again, and each difference
within 0.1 ps, since it now takes them from unrounded slacks.

======  =================  ============  ========  =====  ===========  ========  ====
Corner  Group              Setup, model  Sign-off  Diff   Hold, model  Sign-off  Diff
======  =================  ============  ========  =====  ===========  ========  ====
SS      descriptor in      69.6          54.6      +15.0  65.5         66.9      -1.4
SS      completion out     352.1         372.9     -20.8  89.8         92.2      -2.4
SS      operand return in  124.6         113.1     +11.5  50.8         50.4      +0.4
SS      store out          457.0         470.4     -13.4  101.0        102.2     -1.2
SS      ``rst_n`` in       186.6         169.9     +16.7  63.5         65.0      -1.5
SS      ``scan_in`` in     336.8         319.9     +16.9  45.0         43.6      +1.4
SS      ``scan_out`` out   396.2         417.8     -21.6  78.2         81.0      -2.8
FF      descriptor in      286.5         279.0     +7.5   15.6         16.6      -1.0
FF      completion out     459.0         469.7     -10.7  41.6         43.3      -1.7
FF      operand return in  411.1         414.5     -3.4   12.6         13.2      -0.6
FF      store out          589.8         597.6     -7.8   46.6         47.8      -1.2
FF      ``rst_n`` in       357.6         348.9     +8.7   20.2         21.5      -1.3
FF      ``scan_in`` in     440.9         432.8     +8.1   13.8         13.5      +0.3
FF      ``scan_out`` out   480.3         491.6     -11.3  35.1         36.9      -1.8
======  =================  ============  ========  =====  ===========  ========  ====

Both name the same worst port for setup in every group but ``scan_in`` at FF
(``scan_in[10]`` against ``scan_in[13]``). For hold they differ only in the
``scan_in`` group at SS and the operand return group at FF, where they pick
other bits of the same bus.

The model's hold slack lies within 2.8 ps of sign-off's, and below it in 11
of the 14 rows. Its setup slack at the outputs is 7.8 to 21.6 ps below
sign-off's. At the inputs it lies between 3.4 ps below and 16.9 ps above
sign-off's, and above it in seven of the eight rows, so a chip timed from the
model alone can see an input path of the macro up to 17 ps better than it is.

Clock
=====

The insertion delay of the model and sign-off's clock figures are given in
the following table, in ps from the ``clk`` pin driven by a
BUFx2_ASAP7_75t_R. Sign-off's mean and spread are those of the midway
arrivals at the 5,666 flip-flops, and its port skew is the largest distance
of a port register from that mean.

======  ==========  ===============  ======  =============  ===============  =========
Corner  Model, pin  Model, earliest  Model,  Sign-off mean  Sign-off spread  Port skew
                    to latest        midway
======  ==========  ===============  ======  =============  ===============  =========
SS      6.7 to 8.6  168.6 to 227.4   198.0   207.7          196.4 to 220.9   11.3
FF      3.8 to 4.5  101.7 to 136.2   118.9   124.0          113.3 to 134.0   6.5
======  ==========  ===============  ======  =============  ===============  =========

The midway point of the model is 9.7 ps below sign-off's mean at SS and
5.1 ps at FF. The model's earliest arrival is not that of a flip-flop. A flat
session of the netlist with the slow SPEF of ``make views`` and the functional
constraints put the early arrival at the SRAM clock pins at 160.2 to 162.3 ps
for the A and B pairs and 187.3 to 187.7 ps for the result pair, and at the
earliest flip-flop at 179.1 ps, because the tree taps the stream buffers'
SRAMs ahead of their drivers. The midway point is therefore pulled toward
those SRAMs. Inputs launched from the partners' clock leave about that much
early, which raises their setup slack, and outputs are captured as much
early, which lowers theirs. Less this offset, the model's setup slacks lie
within 12 ps of sign-off's in every row.

The chip tree must therefore balance to sign-off's mean arrival, and not to
the midway point of the model.

Shift mode models
=================

Writing them
------------

The functional models time no shift path as the chip sees it, so run 24v
added a model of the shift mode at each corner. Each is written in a session
of its own with that corner's Liberty alone, like the functional ones, from
``constraints/views_shift.sdc``. That file holds the clock of 100 MHz,
``scan_en`` at 1 by case analysis, the load and the shift budgets of 4 ns,
and no driving cell. The models are the libraries ``dsu_shift_slow`` and
``dsu_shift_fast``, each with the cell ``dsu``, so a chip session can load
``dsu_slow`` for the functional mode and ``dsu_shift_slow`` for the shift
mode under the same instance. They are committed in ``views/`` with their
headers, and sign-off's rebuilt check compared all five committed views with
those just built (``signoff run signoff/dsu.toml --only rebuilt -j 2 --out
build/signoff/rebuilt``)::

    PASS  rebuilt      5 of 5 items passed, 2 s
            pass views/dsu.lef: equals build/views/dsu.lef
            pass views/dsu_slow.lib: 0 entries differ from build/views/dsu_slow.lib
            pass views/dsu_fast.lib: 0 entries differ from build/views/dsu_fast.lib
            pass views/dsu_shift_slow.lib: 0 entries differ from build/views/dsu_shift_slow.lib
            pass views/dsu_shift_fast.lib: 0 entries differ from build/views/dsu_shift_fast.lib

A second ``make views`` at 4 threads gave both shift models the same
checksums. The shift budgets now stand in ``constraints/shift_ports.sdc``,
which both the sign-off mode and the views read. The SDC that ``make views``
writes for the shift mode kept its checksum, and ``signoff run
signoff/dsu.toml --only sdc,slack -j 4 --out build/signoff/shift-sdc``
passed both checks with the shift mode's slacks of the release run (setup
+5363.1 ps at SS, hold +10.1 ps at FF).

Arcs conditioned on ``scan_en`` were tried first. The model writer of the
layout flow has no option for a condition, and with ``scan_en`` left free
(the shift constraints less the case analysis) it gave ``scan_en`` a setup
and a hold arc to ``clk`` and no ``when`` on any arc. Its only ``sdf_cond``
is ``1'b1``, which marks the tables of the early arcs. OpenROAD's writer,
given the same layout and constraints, gave no ``when`` either. The shift
mode therefore has models of its own.

Shift model against the functional model
----------------------------------------

The tables of each shift model were compared with those of the functional
model of its corner at every index point of either table. Only the following
differ by more than 0.35 ps.

======================================  ============  ============
Table                                   SS            FF
======================================  ============  ============
``scan_in[5]`` setup, falling           6.35 ps less  6.09 ps less
``scan_in[5]`` setup, rising            2.31 ps less  0.30 ps less
``clk`` latest tree path, falling       0.23 ps less  0.12 ps less
======================================  ============  ============

The models hold arcs, not budgets, so the period and the budgets of a mode
change nothing in them. Only the case analysis does. The first flip-flop of
chain 5, ``u_seq.schedule_q[10]``, has its D input tied low. The kit's scan
flip-flop gives the scan input setup and hold checks conditioned on SE and
D beside an unconditioned one. With SE at 0 the timer uses the unconditioned
check, and with SE at 1 and D constant only the check for D low applies,
which is 6.3 ps shorter at SS on that flip-flop. The shift model keeps the
arcs of the functional inputs too, because the kit's checks of the D input
have an unconditioned table that the timer uses with SE at 1. Sign-off times
those paths in the shift mode as well.

The closing notes of the sign-off command name two faults of timing models.
Neither is seen with this writer. A shift model written from
``constraints/shift.sdc``, which sets a BUFx2_ASAP7_75t_R on every input
including ``clk``, had the same tables within 0.1 ps. A fast shift model
written with ``-corner fast`` in a session that held both corners' Liberty
and parasitics had the same tables within 0.15 ps. The views are written from
a constraint file without a driving cell and one corner a session all the
same, so they don't rely on the writer for either.

Shift mode against sign-off
---------------------------

``make views-check`` times each shift model in the wrapper with
``tests/views/dsu_wrapper_shift.sdc``, which gives every port the budget of
4 ns at 100 MHz against the partners' clock, holds ``scan_en`` at 1 and uses
the same driver, load and insertion delay as the functional check. The
figures of the model and of sign-off's shift mode (``timing/shift/SS/sta.tsv``
and ``FF``) are given in the following table, in ps, as the check printed
them.

======  =================  ============  ========  =====  ===========  ========  ====
Corner  Group              Setup, model  Sign-off  Diff   Hold, model  Sign-off  Diff
======  =================  ============  ========  =====  ===========  ========  ====
SS      descriptor in      5499.6        5592.2    -92.6  65.5         66.9      -1.4
SS      completion out     5752.1        5772.9    -20.7  89.8         92.2      -2.4
SS      operand return in  5374.6        5363.1    +11.6  50.8         50.4      +0.4
SS      store out          5707.0        5720.4    -13.4  101.0        102.2     -1.1
SS      ``rst_n`` in       5616.6        5644.6    -27.9  63.5         65.0      -1.5
SS      ``scan_in`` in     5766.8        5749.9    +16.8  45.0         43.6      +1.5
SS      ``scan_out`` out   5796.2        5817.8    -21.6  78.2         81.0      -2.8
FF      descriptor in      5716.5        5786.0    -69.5  15.6         16.6      -1.0
FF      completion out     5859.0        5869.7    -10.7  41.6         43.3      -1.7
FF      operand return in  5661.1        5657.4    +3.7   12.6         13.2      -0.7
FF      store out          5839.8        5847.6    -7.8   46.6         47.8      -1.2
FF      ``rst_n`` in       5787.6        5798.8    -11.3  20.2         21.5      -1.3
FF      ``scan_in`` in     5870.9        5862.8    +8.2   13.8         13.5      +0.3
FF      ``scan_out`` out   5880.3        5891.6    -11.3  35.1         36.9      -1.8
======  =================  ============  ========  =====  ===========  ========  ====

Every hold row equals the functional one, for model and sign-off alike,
because both modes give the ports a minimum delay of 0 ps and the same hold
checks apply. The model's hold slack lies within 2.8 ps of sign-off's and
above it by at most 1.5 ps (``scan_in`` at SS, where the two name other bits
of the bus).

Setup in the shift mode has about 5.4 ns of slack on every port. The model's
setup slack of outputs, of ``scan_in`` and of the operand returns differs from
sign-off's by the same amounts as in the functional mode, because the
partners' clock takes the midway point of the model's insertion delay
(section Clock). The descriptor group and ``rst_n`` read 28 to 93 ps below
sign-off, and there sign-off's figure is not the port's worst path. With the
same budget on every port, the endpoints that ``cpl_ready`` and ``rst_n``
reach have their worst path from ``st_ready`` or another port, and sign-off's
report keeps only that path, so it names ``desc_valid`` for the group and a
later endpoint of ``rst_n``. A flat timing of the final DEF with sign-off's
parasitics and ``constraints/shift.sdc`` in OpenROAD (a development session,
not part of the project) gave the following worst setup slacks, in ps. It
agreed with sign-off within 2.2 ps where sign-off reports the port.

===============  ======  ======  =========================
Port             SS      FF      Model at SS, FF
===============  ======  ======  =========================
``cpl_ready``    5486.7  5708.2  +12.9, +8.3 above flat
``rst_n``        5602.0  5778.1  +14.6, +9.5 above flat
``st_ready``     5365.2  5656.6  sign-off 5363.1, 5657.4
``desc_valid``   5594.4  5785.3  sign-off 5592.2, 5786.0
===============  ======  ======  =========================

Against those figures the two input groups read 8.3 to 14.6 ps better in the
model, as the other inputs do against sign-off (up to 16.8 ps). The shift mode's setup slack of 5.4 ns
leaves that far from mattering, and the hold figures, which matter at the
shift clock, agree with sign-off as closely as the functional ones.

Release 1.1 layout
==================

Run 25 is the first sign-off of the release 1.1 layout, with its new power
grid and spare cells, in the project's workspace. ``make views`` wrote the
views of that layout and ``make views-check`` read them back against the
same run (``build/signoff/dsu``, whose rebuilt check had read the new LEF).
The pins, the keep-out and every port slack passed, but the comparison with
sign-off failed on all four models::

    insertion delay func slow: clock pin 6.7 to 8.6 ps, registers 129.8 to 234.7 ps, midway 182.2 ps
    hold_against_signoff     FAIL  completion_out +19.5, store_out +20.6, scan_out +18.8
    insertion delay func fast: clock pin 3.8 to 4.5 ps, registers 81.0 to 140.9 ps, midway 110.9 ps
    operand_in               FAIL  setup 415.1 ps at st_ready, hold -0.9 ps at opb_data[56]
    hold_against_signoff     FAIL  completion_out +10.3, store_out +10.7, scan_out +9.7
    views-check: FAILED

The model's earliest clock sink had moved from 168.6 to 129.8 ps at SS. A
timing session of sign-off's database and parasitics with the functional
constraints matched it to the clock pin of the packer's hold gate (129.9 ps
at SS), the earliest of the clock gates that the model counts. The register
file's entry gates (105.0 to 108.1 ps) lie earlier still but set no bound of
the model, and the flip-flops start at 204.2 ps. The midway point of the model then lay 30.8 ps (SS) and 17.2 ps
(FF) below sign-off's mean arrival of 213.0 and 128.1 ps, against 9.7 and
5.1 ps on the release 1.0 layout. Partners clocked at the midway point send
their inputs early and capture the outputs early by that much, so the
outputs' hold read up to 20.6 ps better than sign-off and one input's hold
went negative at FF. The model's arcs were not at fault, and the agreement
on release 1.0 rested on an offset of about 10 ps that happened to balance.

The chip tree balances to sign-off's mean arrival (integration notes,
section Clock and reset), so the check now clocks the partners there. It
reads the mean from sign-off's port skew item of the same mode and corner
and fails when the item is missing. With that mean as the partners' latency
and 5% early and late variation around it, the outputs read 11.7 to 13.6 ps
worse than sign-off at SS and the inputs up to 9.8 ps better. Both offsets
are about 5% of the mean, as if sign-off's mean already carried the late
derate, so the early latency is now the mean scaled by 0.95 / 1.05 and the
late latency the mean itself. This reading of sign-off's reference is an
assumption that the agreement below supports, and it was not confirmed from
sign-off's own scripts. The figures of run 25 are given in the following
table, in ps, for the functional models.

======  =================  ============  ========  =====  ===========  ========  ====
Corner  Group              Setup, model  Sign-off  Diff   Hold, model  Sign-off  Diff
======  =================  ============  ========  =====  ===========  ========  ====
SS      descriptor in      77.8          59.8      +18.0  51.4         57.9      -6.5
SS      completion out     288.1         307.9     -19.8  90.1         92.2      -2.2
SS      operand return in  119.7         108.9     +10.8  48.6         51.0      -2.4
SS      store out          488.1         510.5     -22.5  99.0         100.0     -1.1
SS      ``rst_n`` in       206.3         190.6     +15.8  72.6         82.0      -9.4
SS      ``scan_in`` in     328.9         310.9     +18.0  57.4         57.2      +0.2
SS      ``scan_out`` out   374.2         400.8     -26.6  76.7         79.6      -2.9
FF      descriptor in      288.0         277.7     +10.3  17.9         19.3      -1.5
FF      completion out     432.9         445.2     -12.2  43.6         45.0      -1.4
FF      operand return in  403.4         410.2     -6.7   9.6          11.1      -1.5
FF      store out          607.6         621.1     -13.5  45.2         46.1      -0.9
FF      ``rst_n`` in       358.7         349.6     +9.2   27.0         28.1      -1.1
FF      ``scan_in`` in     439.6         429.4     +10.1  16.2         16.7      -0.5
FF      ``scan_out`` out   467.5         482.7     -15.1  35.1         37.0      -1.9
======  =================  ============  ========  =====  ===========  ========  ====

The model's hold slack now lies within 9.4 ps of sign-off's and above it by
0.2 ps at most. Its setup slack is 6.7 to 26.6 ps below sign-off's at the
outputs and on the operand return inputs at FF, and up to 18.0 ps above it
at the other inputs, so a chip timed from the model alone can see an input
path of the macro up to 18 ps better than it is. The shift models gave the
same hold rows, and setup of 5,369.7 to 5,774.2 ps at SS. Their descriptor
rows read 75.5 ps (SS) and 61.3 ps (FF) below sign-off's, which reports a
path from another port for the endpoints of ``cpl_ready``, as in section
Shift mode against sign-off. ``make views-check`` then passed every check of
all four models. With a sign-off report that has no port skew item (the
chip-feed run's, ``VIEWS_SIGNOFF=build/signoff/dsu-chipfeed``) it failed in
every session with ``gives no mean arrival under port_skew/func/SS/clk``.

Run 26, the release run on a clean clone, rebuilt the same five views, and
its rebuilt check passed on all five (runs/release.rst).

Bad inputs
==========

The checks were each given one bad input when they were written (commit
19319ef), on the views of an earlier layout. The views were copies of those
of that run, with one file changed. Every run exited with code 1, with the
lines in the following table. Of these inputs, only the M2 obstruction was
given again after the changes of run 24v. It gave the same line, and
``signoff_layout`` failed beside it, since the LEF was no longer the one that
sign-off read.

==============================================  =======================================================================
Bad input                                       Result
==============================================  =======================================================================
fast model with ``cpl_ready`` as an output      ``pins_dsu_fast FAIL 606 pins, direction cpl_ready:output``
LEF with ``st_last`` renamed ``st_final``       ``pins_LEF FAIL 606 pins, missing st_last, extra st_final``
LEF with ``st_data[9]`` moved to x = 130.02 um  ``keepout_pins FAIL 1 on it: st_data[9]:M5``
LEF with an M2 obstruction over the keep-out    ``keepout_layers FAIL 1 on it: M2:128.64,76.26``
slow model without its clock tree arcs          ``insertion_delay FAIL``, and hold slack of -143.2 to
                                                -148.1 ps in the four input groups
a descriptor input budget of 1,200 ps           ``descriptor_in FAIL setup -439.7 ps at cpl_ready``
pin table, LEF without ``SIZE``                 ``pin_table: macro dsu in /tmp/vb/nosize.lef has no SIZE``
pin table, LEF with no shape for ``clk``        ``pin_table: pin clk has no shape``
pin table, LEF with ``clk`` at x = 20 um        ``pin_table: pin clk touches no edge of the 143.64 x 91.26 um outline``
==============================================  =======================================================================

``make views-check`` on the views with the M2 obstruction printed
``views-check: FAILED`` and stopped with an error. The GDS step of ``make
views`` stops on a GDS cut short at 1 MB (``gds_dates: ... has a broken
record at byte 999980``).

The parts added in run 24v were given the bad inputs of the following table,
each in a copy of the views of run 24v with one file changed or left out
(``make views-check VIEWS_DIR=...``), or with ``VIEWS_SIGNOFF`` naming a folder
without a sign-off run. Each time ``make views-check`` printed
``views-check: FAILED`` and stopped with an error, and it passed again on the
views themselves.

==============================================  =======================================================================
Bad input                                       Result
==============================================  =======================================================================
fast shift model left out                       ``views_check: FAIL, .../dsu_shift_fast.lib can't be read`` in every
                                                session
functional slow model copied as the slow        ``pins_dsu_shift_slow FAIL 0 pins, missing clk cpl_data[0] ...``, and
shift model                                     ``FAIL, .../dsu_shift_slow.lib holds no library dsu_shift_slow``
fast shift model with every ``scan_in`` hold    ``hold_against_signoff FAIL scan_in +20.3``
constraint lowered by 20 ps
LEF with one more comment line                  ``signoff_layout FAIL sign-off read LEF a5a74b249226``
no sign-off run                                 ``signoff_layout FAIL``, ``signoff_report FAIL can't be read``,
                                                ``signoff_figures FAIL``, ``hold_against_signoff FAIL not compared``
==============================================  =======================================================================

The two shift models written with a driving cell, and in a session of both
corners (section Shift model against the functional model), passed, because
their tables equal those of the views.

Not checked
===========

* The SPEF, the SDC and the GDS views are not read back. Only the LEF, the
  netlist and the four models are. The GDS with its stamps cleared was read by
  KLayout and compared with the merged GDS of the ECO stage, with no
  difference, once.
* The chain order file is traced from the netlist by the same script as the
  scan shift simulation, but no simulation has been run from the file itself.
* Sign-off's report gives the worst path of each endpoint. A path from an
  input port into an endpoint whose worst path starts elsewhere is not seen,
  so sign-off's figure for an input group is the worst of the endpoints that
  the group's ports lead. In the shift mode this hides the worst paths of
  ``cpl_ready`` and ``rst_n``, which only the flat session of section Shift
  mode against sign-off showed.
* ``make views-check`` prints sign-off's figures beside the model's, but bounds
  only the hold difference (5 ps, a margin chosen for this check and not a
  limit of the specification). A setup figure of the model that reads better
  than sign-off's, by up to 18.0 ps in run 25, fails nothing.
* The partners' early latency in the check rests on reading sign-off's mean
  arrival as a late figure (section Release 1.1 layout).
* The shift models have separate files, not arcs conditioned on
  ``scan_en``, since neither writer makes such arcs. A chip tool must load
  one model a mode.
* The shift models were rebuilt twice at 4 threads only. The functional
  views gave the same checksums at 4 and at 8 threads.
* The flat session that explains the two input groups of the shift mode is a
  development session. It is not part of the project and was run once.
* The check of the layout compares the LEF only. It needs a sign-off run
  that includes the rebuilt check, whose report alone gives the LEF's
  checksum. The report of ``--only sdc,slack`` lists no LEF, and
  ``make views-check`` then fails on it.
* The supply pins of the models (``pg_pin``) are not compared with those of
  the LEF.
* The typical corner is not compared.
