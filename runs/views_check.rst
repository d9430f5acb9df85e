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
sign-off.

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

Bad inputs
==========

The checks were each given one bad input when they were written (commit
19319ef), on the views of an earlier layout. The views were copies of those
of that run, with one file changed. Every run exited with code 1, with the
lines in the following table. The scripts have not changed since.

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

Not checked
===========

* The SPEF, the SDC and the GDS views are not read back. Only the LEF, the
  netlist and the two models are. The GDS with its stamps cleared was read by
  KLayout and compared with the merged GDS of the ECO stage, with no
  difference, once.
* The chain order file is traced from the netlist by the same script as the
  scan shift simulation, but no simulation has been run from the file itself.
* The model is written in the functional mode only, so the shift mode is not
  timed from it.
* Sign-off's report gives the worst path of each endpoint. A path from an
  input port into an endpoint whose worst path starts elsewhere is not seen,
  so sign-off's figure for an input group is the worst of the endpoints that
  the group's ports lead.
* Sign-off's figures were taken from its report by a short script outside
  the project. ``make views-check`` does not compare them, and fails only on
  a negative slack or a missing figure.
* The supply pins of the models (``pg_pin``) are not compared with those of
  the LEF.
* The typical corner is not compared.
