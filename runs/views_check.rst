.. =============================================================================
.. views_check.rst  Run record: hand-off views read back
.. =============================================================================

==========================
Hand-off views read back
==========================

.. sectnum::

Run
===

The layout of commit d2a893d was built with ``make synth``, ``make
flow-final``, ``make eco`` and ``make views`` at 4 threads. Its sign-off
figures equal those of run 14 of the run records (setup +59.5 ps at SS, hold
+6.0 ps at FF), so it is the layout that the README describes, not the
release layout. ``make views-check`` and ``make pin-table`` of commit 19319ef
then read the views back, and sign-off's port slacks and clock figures came
from ``signoff run signoff/dsu.toml --only slack,clocks`` on the same layout
(``build/signoff/views-ref``, PASS on both checks).

``make views`` printed the following checksums. A second ``make views`` on
the same database wrote the same nine files, byte for byte::

    7b8d4b111d53df26ce61d80cb66a726256fb071d3d43ab4912993c9ada10eff7  dsu.gds
    3105088f066e62efea4adce22d582700e813921871499a1202c86656bfd0e577  dsu.lef
    e8632e40d903a60db970b7cae0e669bd089ee3d2682bb79b2c6c0881aed0f0c0  dsu.v
    22100fb53ea038277291359170810a84b470b6172fa79d6b8cb3c4dc31d1dd81  dsu_slow.lib
    b22a35cc9754f4fa6d04a920cc5d43dbb6f5f772f50a8c65a9f204dd09567fa0  dsu_fast.lib
    174cb94eb8f7b9f9237e683eabbeff0636c52893f047f55837331bf6aecdc688  dsu_slow.spef
    c3e30e3d283fc1ed9dadbcd8a00a09249bc3448b52f0b533f789d2565626859b  dsu_fast.spef
    0a1ae1e907a743ba3bfd3f88f89b7b63a9800e88e99663bbbbf3c0351a7ad6a0  dsu_func.sdc
    a81ee2e8a052d9c316bf441459868144ddfcfb2baffacef86c1a79ac63872f93  dsu_shift.sdc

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
    obstructions    pass  M1 13 M2 139 M3 1827      M1 to M3 obstructed outside the keep-out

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
report (``timing/func/SS/sta.tsv`` and ``FF``). The ports of each group and the
figures of both are given in the following table, in ps, with the difference
of the model from sign-off.

======  =================  ============  ========  =====  ===========  ========  ====
Corner  Group              Setup, model  Sign-off  Diff   Hold, model  Sign-off  Diff
======  =================  ============  ========  =====  ===========  ========  ====
SS      descriptor in      80.3          60.2      +20.1  42.7         47.0      -4.3
SS      completion out     331.1         352.7     -21.6  96.6         95.9      +0.7
SS      operand return in  160.0         151.0     +9.0   39.5         43.1      -3.6
SS      store out          474.8         499.9     -25.1  98.4         98.8      -0.4
SS      ``rst_n`` in       246.9         232.3     +14.6  37.8         39.9      -2.1
SS      ``scan_in`` in     348.1         328.5     +19.6  39.9         43.9      -4.0
SS      ``scan_out`` out   389.1         411.5     -22.4  74.9         76.5      -1.6
FF      descriptor in      289.0         277.8     +11.2  8.4          10.8      -2.4
FF      completion out     452.1         464.8     -12.7  42.8         43.2      -0.4
FF      operand return in  422.4         440.6     -18.2  5.5          7.6       -2.1
FF      store out          599.3         613.5     -14.2  46.4         47.3      -0.9
FF      ``rst_n`` in       386.7         378.4     +8.3   8.7          10.1      -1.4
FF      ``scan_in`` in     445.1         434.0     +11.1  8.8          10.9      -2.1
FF      ``scan_out`` out   471.1         483.7     -12.6  34.3         35.8      -1.5
======  =================  ============  ========  =====  ===========  ========  ====

Both name the same worst port for setup in every group but ``scan_in`` at SS
(``scan_in[8]`` against ``scan_in[5]``). For hold they differ only in the
store, ``scan_in`` and ``scan_out`` groups, where they pick other bits of the
same bus.

The model's hold slack lies within 4.3 ps of sign-off's, and below it in 13
of the 14 rows. Its setup slack at the outputs is 12.6 to 25.1 ps below
sign-off's. At the inputs it lies between 18.2 ps below and 20.1 ps above
sign-off's, and above it in five of the eight rows, so a chip timed from the
model alone can see an input path of the macro up to 20 ps better than it is.

Clock
=====

The insertion delay of the model and sign-off's clock figures are given in
the following table, in ps from the ``clk`` pin driven by a
BUFx2_ASAP7_75t_R. Sign-off's mean and spread are those of the midway
arrivals at the 5,650 flip-flops, and its port skew is the largest distance
of a port register from that mean.

======  ==========  ===============  ======  =============  ===============  =========
Corner  Model, pin  Model, earliest  Model,  Sign-off mean  Sign-off spread  Port skew
                    to latest        midway
======  ==========  ===============  ======  =============  ===============  =========
SS      6.7 to 8.7  170.4 to 236.3   203.4   217.0          208.8 to 230.5   7.2
FF      3.8 to 4.5  104.5 to 142.3   123.4   131.2          122.8 to 139.8   6.3
======  ==========  ===============  ======  =============  ===============  =========

The midway point of the model is 13.6 ps below sign-off's mean at SS and
7.8 ps at FF. The model's earliest arrival is not that of a flip-flop. A flat
session of the netlist with the slow SPEF of ``make views`` and the functional
constraints put the SRAM clock pins at 161.9 to 170.2 ps (early) and the
earliest flip-flop at 189.2 ps, because the tree taps the SRAMs ahead of
their drivers. The midway point is therefore pulled toward the SRAMs.
Inputs launched from the partners' clock leave about that much early, which
raises their setup slack, and outputs are captured as much early, which
lowers theirs. Less this offset, the model's setup slacks lie within 12 ps of
sign-off's, but for the operand return inputs at FF, which lie 26 ps below.
That case was not traced further.

The chip tree must therefore balance to sign-off's mean arrival, and not to
the midway point of the model.

Bad inputs
==========

Each check was given one bad input. The views were copies of those of the
run, with one file changed. Every run exited with code 1, with the lines in
the following table.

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
``views-check: FAILED`` and stopped with an error.

Not checked
===========

* The SPEF, the SDC and the GDS views are not read back. Only the LEF, the
  netlist and the two models are.
* The model is written in the functional mode only, so the shift mode is not
  timed from it.
* Sign-off's report gives the worst path of each endpoint. A path from an
  input port into an endpoint whose worst path starts elsewhere is not seen,
  so sign-off's figure for an input group is the worst of the endpoints that
  the group's ports lead.
* Sign-off's figures were taken from its report by hand. ``make views-check``
  does not compare them, and fails only on a negative slack or a missing
  figure.
* The supply pins of the models (``pg_pin``) are not compared with those of
  the LEF.
* The typical corner is not compared.
* The figures are those of the layout of commit d2a893d, not of the release.
