.. =============================================================================
.. compact.rst  Run record: the compact derivative in four fifths of the die
.. =============================================================================

=====================
Compact derivative
=====================

.. sectnum::

Cause
=====

A chip whose floorplan is bound by area needs the DSU in at most four
fifths of the frozen die, 10,486.8 um2, at both grades. The derivative is a
second layout of release 1.6's netlist, synthesized at 1.111 ns, with its
own settings (``flow/compact.mk``) and sign-off configurations
(``signoff/dsu_compact.toml`` and ``signoff/dsu_compact_900.toml``). Its
floorplan is derived in the specification (section Compact derivative) from
release 1.6's routed area in run 35: a die of 129.384 x 81.0 um (10,480.1
um2, 1.597:1) for about 65 % utilization. The plan was reviewed before the
layout (design review, L1 to L12).

Every development run below is ``make flow-grt`` or ``make flow-final`` with
``LAYOUT=compact``, under a flow variant of its own where settings were given
on the command line, at 8 threads unless stated. Setup is the flow's own at
SS at 900 MHz, overflow the global router's count of overflowing edges after
its last pass, and the tightest area the router's densest 2.3 um window.

Placement and global route
==========================

The runs that judged the floorplan are given in the following table.

======  ==========================================  ========  =========  ========  ===============
Run     Change                                      Placed    Global     Overflow  Tightest area
                                                    setup     route
======  ==========================================  ========  =========  ========  ===============
c1      first plan: fence 2.0 : 1, density 0.72     +54.6 ps  +10.6 ps   57        93 % at (87.8,
                                                                                   11.4)
c1a     fence 2.4 : 1, 4 threads                    +35.3 ps  +16.4 ps   20        95 % at (90.1,
                                                                                   16.0)
c1b     fence 2.0 : 1, density 0.66, 4 threads      +54.0 ps  +7.5 ps    45        89 % at (57.0,
                                                                                   10.3)
c3      c1a with release 1.6's M5 track offsets     +57.2 ps  +17.9 ps   26        91 % at (91.2,
                                                                                   16.0)
c4      c3 with design review L2 and L3 fixed       +39.6 ps  +11.6 ps   22        94 % at (91.2,
                                                                                   16.0)
======  ==========================================  ========  =========  ========  ===============

In run c1 the global router's overflow lay in three places: 40 edges in a
band 80 to 92 um east and 5 to 20 um north, below the fence's east end where
the adder and the MAC sit, 14 along the B low SRAM's pin edge and 2 before
the high result SRAM's pins. Lowering the placement density to 0.66 (c1b)
spread the cells but left 45. A fence 2.4 times as wide as high (c1a) took
it from 28.4 to 25.9 um tall and gave the band below it 2.4 um more, and the
overflow fell to 20, all in that band. The fence's shape of run c1a is the
plan's. At every step the overflow stayed below release 1.6's 41 at the same
stage, which routes without a violation.

Routing
=======

Run c2 is run c1a's settings at 8 threads to GDS. Its placement and global
route equal c1a's. Detailed routing left 216 violations after four rounds,
all on M4 at x = 29.75 to 29.78 um, along the pin edge of the A high SRAM at
29.700 um: 84 spacing, 63 end-of-line spacing, 42 shorts and 27 end-of-line
keep-out, 90 of them against the memory's own VDD and VSS stripes. The
flow's extraction then stopped on 42 nets that touch another net::

    [WARNING DRT-9910] 216 violations are left after 4 rounds; this layout does not close.
    [ERROR RCX-0577] 42 faults of the layout; no parasitics are kept.

The memory's pins are 0.024 um wide on M4 and its supply stripes start
0.1 um inside its edge. At 29.700 um the pins stand 0.036 um past a 0.048 um
step of the M5 tracks, so that a track lies on each pin's east edge and the
router's access vias reach within the spacing of the stripes. Release 1.6's
SRAMs all stand 0.024 um past a step (0.040 um for the result SRAMs), and
route clean. Run c3 moves A high, B low, B high and result high by up to
0.018 um to that offset, and routes without a violation.

SRAM clock taps
===============

The stream SRAMs' clock pins are driven from a tap of the tree at least
20 ps ahead at FF (specification, section SRAM clocks). On the compact
layout, as on release 1.6's, the only tap early enough for every pin is
the root's net, 63 to 126 um from the memories' gates. The step's reports of
each pin's advance at FF are given in the following table.

======  ==============================================  =============  ==============================
Run     Buffer for each pin                             Advance        Least, at
======  ==============================================  =============  ==============================
c1      beside the memory's gate                        18.6 to 39.3   B low ``rclk``
c2      beside the memory's gate                        16.5 to 35.2   B high ``rclk``
c3      beside the memory's gate                        21.7 to 36.7   B high ``rclk``
c4      one ``BUFx16f`` for each pair, at the gates'    19.9 to 27.6   B high ``rclk``, stopped
        centre
c4      the same, a half, a third or two thirds of the  18.0 at best   B low ``wclk``, stopped
        way from the tap
c4      one a pin, half of the way                      18.9 at best   B low ``wclk``, stopped
c4      one a pin, half of the way, a stronger kind     21.7 to 26.3   B low ``wclk`` (``BUFx8``)
        where a pin is short
======  ==============================================  =============  ==============================

Release 1.6's step puts the buffer beside the tap, so that the smallest
tree buffer drives the whole wire to the gate, which left its B high SRAM
short (design review, K1). Beside the gate (c1 to c3) the root's driver
drives eight long stubs, 720 um in all, in front of every flip-flop, and a
pin can still fall short, as in c2 (design review, L1).
One buffer for each pair (c4, as L1 proposes) takes the root's net to two
stubs, but in c4's placement the B pair's gates differ by up to 10 ps in
their own leaf arrivals, and one pin missed the lead at every place tried.
The step now stops the flow on such a pin, which is how these runs ended.
The step kept for the derivative (``DSU_SRAM_CLOCK_TAP = split``) puts each
pin's buffer halfway from the tap's driver to the gate, so that the two
drive the wire in halves, tries a third and two thirds of the way where the
pin is short, and then the tree's stronger kinds. In c4 one pin took a
``BUFx8``. Hold repair of the routed layout then put no delay cell on a
stream SRAM input and 7 on the result SRAMs' inputs (``make memory-hold``
on the flow's final netlist).

Routed layout and sign-off
==========================

Run c4's routed layout went through the timing ECO's two rounds, on
sign-off's extraction at 900 MHz, as release 1.6's does. The first round
took setup from +26.8 to +40.9 ps and hold at FF from +4.3 to +10.1 ps with
17 cells, and the second changed thresholds only::

    ECO: before      setup SS   26.8 ps, TNS     0.0 ps, hold SS   28.1 ps, hold FF    4.3 ps
    ECO: repaired    setup SS   40.9 ps, TNS     0.0 ps, hold SS   29.3 ps, hold FF   10.1 ps
    ECO: after       setup SS   41.5 ps, TNS     0.0 ps, hold SS   32.0 ps, hold FF   10.2 ps

The flow variant ``compact``, rebuilt from nothing with the same settings,
gave c4's placed and routed files byte for byte. Run 36w signed off c4's
repaired layout at both grades in the workspace with ``--record``
(``signoff run signoff/dsu_compact_900.toml -j 7 --record -D
layout=compact_c4_eco``, and the same for ``signoff/dsu_compact.toml``),
with its views committed::

    SIGNOFF PASS dsu_compact_900: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS dsu_compact: 30 passed; not applicable: antenna, levels, faults, record

The derivative's figures are given in the following table against release
1.6's (run 35) at 900 MHz, and at 800 MHz where they differ.

==============================================  ==================  ===================
Figure                                          Release 1.6         Compact derivative
==============================================  ==================  ===================
die area                                        13,108.6 um2        10,480.1 um2
routed standard cells                           4,795.9 um2         4,736.9 um2
utilization of the routed design                51.8 %              64.5 %
routed wire                                     not compared        215,114 um
setup at SS, 900 MHz / 800 MHz                  +41.7 / +180.7 ps   +42.2 / +181.2 ps
hold at FF / SS                                 +10.7 / +34.8 ps    +10.2 / +32.0 ps
shift mode, setup / hold                        +5,434.1 / +10.7    +5,433.4 / +10.2 ps
multiply-accumulate loop, 900 / 800 MHz         +51.7 / +190.7 ps   +50.2 / +189.2 ps
power on the workload at SS, 900 / 800 MHz      42.69 / 40.06 mW    42.61 / 39.99 mW
idle power at SS, 900 / 800 MHz                 1.61 / 1.54 mW      1.57 / 1.50 mW
standard-cell leakage at SS                     0.1175 mW           0.1117 mW
static drop, pins fed, VDD / VSS at 900 MHz     0.73 / 0.37 %       0.49 / 0.46 %
drop with the chip feed, VDD / VSS              0.85 / 1.09 %       1.42 / 1.29 %
largest current of one crossing, VDD / VSS      6.60 / 5.90 mA      8.51 / 7.27 mA
SLVT share of cells                             1.1 %               1.1 %
flip-flops RVT                                  5,531 of 5,738      5,535 of 5,734
hold cells at stream / result SRAM inputs       56 / 9              0 / 7
largest distance to a free spare                17.9 um             18.6 um
==============================================  ==================  ===================

The power and leakage come from ``make power-targets LAYOUT=compact``, the
drop with the chip feed from ``make ir-chipfeed LAYOUT=compact``, the loop
from ``make mac-loop-slack``, the hold cells from ``make memory-hold
LAYOUT=compact`` and the rest from sign-off's report and ``make
check-floorplan-routed LAYOUT=compact``. The workload power is 0.08 mW
under its limit, release 1.6's 42.69 mW, which leaves the derivative little
room for a later change. The drop with the chip feed rises, since the
smaller die has 94 feed points for the same 67.6 mA against release 1.6's
106, and it peaks at the low result SRAM, 15 um from the nearer chip strap.
It stays under the macro's share of 2.0 %.

The routed-layout checks, the scan flush of all 16 chains, the equivalence
proof of the routed netlist, the views read back (``make views-check
LAYOUT=compact``) and the pin plan check passed on the same layout. The
views check first failed, since it looked for the LEF that sign-off read
under release 1.6's views folder only; it now takes the folder it is given.
The chip-feed run first failed because no layout stood under the variant
that its configuration names, ``compact_eco``, and passed on a copy of c4's
repaired layout there.

The faults of the derivative's configurations are planted at a release only.
Each was tried by hand on a copy of c4's repaired layout, with the fault's
build and command: the keep-out, pin edge, fence, spare and scan DEF faults
each failed the routed floorplan check with the line that the fault names,
the scan netlist faults failed the scan flush, and the open read clock gate
failed the idle simulation.

Not checked
===========

Every SRAM figure rests on the kit's typical-only model and is an estimate.
Sign-off's DRC ran on 36 of the die's 117 windows, as it samples them. The
release run 36 (section Release 1.7 of the run record "Releases under the
release bars") repeated every check from a clean clone with the faults
planted, rebuilt run 36w's layout and figures exactly and caught all nine
of the derivative's faults at each grade.
