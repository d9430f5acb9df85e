.. =============================================================================
.. memory_hold.rst  Run record: hold delay on the memory inputs
.. =============================================================================

===============================
Hold delay on the memory inputs
===============================

.. sectnum::

Cause
=====

In run 30n the metal-only ECO's worst path passed ``hold4946``, an HB1xp67
between the packer's bypass and ``u_rbuf.u_sram_high`` ``wdata_in[51]``.
Release 1.3's layout was read to find why repair puts delay cells at the
memory inputs. Run 32a is the unchanged flow on commit ff574ec (release 1.3's
RTL), ``make flow-final`` and ``make eco`` at 4 threads. It gives release
1.3's final netlist byte for byte and the same ECO report, so its figures are
release 1.3's. Timing in this record is on sign-off's extraction at the
900 MHz grade, by ``signoff run signoff/dsu_900.toml --only parasitics,slack``
and ``make memory-inputs`` (``scripts/memory_inputs.tcl``) on the same
netlist and parasitics.

Release 1.3 has 66 hold cells whose loads are all memory pins
(``scripts/hold_buffers.py``), given in the following table by the pins
that they drive.

==============  ========================  =======  =====
SRAM pair       Pins                      HB1xp67  BUFx2
==============  ========================  =======  =====
A stream        ``wdata_in``              6
A stream        ``raddr_in``              2
B stream        ``wdata_in``              38       2
B stream        ``raddr_in``              6
B stream        ``waddr_in``                       1
result          ``wdata_in``              7
result          ``raddr_in``, ``ren_in``           4
==============  ========================  =======  =====

Only FF needs them. At SS every memory input would keep at least 36.4 ps of
hold slack without its cell, against 10.3 ps at FF with them.

The hold arc of the memories' view is 50 ps at every corner, because the view
is typical only, and the clock uncertainty adds 10 ps. A scan flop at FF gives
QN about 32 ps after its clock and an inverter adds about 9 ps, so a flop
beside a memory must be clocked about 20 ps after the memory. The tree treats
each SRAM clock pin as a register and gives it a buffer of its own at a leaf.
At FF the stream SRAMs' early arrival was 86 to 88 ps against 107 to 114 ps
at their driving flops, but the hold check takes the SRAM's late arrival
(100 to 102 ps) less a common-path credit of 5 to 11 ps, so 12 to 21 ps of
the lead counted. The result SRAMs came level with their drivers. The path
from ``u_bbuf.capture_data[30]``, which would miss by about 7 ps without its
cell, is typical::

    109.3 ^ u_bbuf.capture_data[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    141.0 ^ u_bbuf.capture_data[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    150.2 v _27260_/Y (INVx1_ASAP7_75t_R)
    180.4 v hold4953/Y (HB1xp67_ASAP7_75t_R)
    102.5 ^ u_bbuf.u_sram_low.u_sram/wclk (fakeregfile_128x64)
    -5.1    clock reconvergence pessimism
    50.0    library hold time
    23.5    slack (MET)

Most of these ends met hold narrowly rather than missed it. The repair after
the tree was run again on run 32a's placed database in a study session.
Right before its hold pass one memory input was under the margin of 5 ps (a
result SRAM's ``ren_in`` from ``st_ready``, at +4.9 ps) and every other had
at least +8.1 ps. The pass found 402 ends under the margin in all and still
put a hold cell on the worst hold path of 77 memory inputs, because the
layout's repair pads ends that meet the margin narrowly as well as those that
miss it. It placed each cell where the path's setup slack allowed, so on the
result SRAMs' write data the cell went between the bypass mux and the pin,
which the packer's long paths also reach. The worst setup into the result
SRAMs' write data ran through one of them::

    Startpoint: u_pack.final_count[1]$_DFF_P_
      83.9 1122.6 v hold4948/Y (HB1xp67_ASAP7_75t_R)
    result write data max 62.6 ps at u_rbuf.u_sram_high.u_sram/wdata_in[16]

The delay cell takes 30 ps at FF and 84 to 88 ps at SS at a memory input.
Before the hold pass that pin met hold by 21.5 ps at FF, so the path paid
84 ps for a hold slack that was already met. Runs 17 to 20
on the older RTL had 260 to 293 such cells, mostly on the write data that
also drove logic (run record "Scan order by clock leaf and hold delay
cells").

Fix
===

The stream SRAMs are clocked ahead. ``flow/sram_clock.tcl`` runs in the hook
after the tree, ahead of timing repair. It takes each SRAM that no input port
reaches (the four stream SRAMs) and drives each of its clock pins' own buffer
from the nearest free-running tap of the tree that is at least
``DSU_SRAM_CLOCK_LEAD`` (20 ps) and one buffer (15 ps) earlier at FF, through a
new buffer placed at that tap. The tap's net takes a short stub only. The
result SRAMs keep their place, because ``st_ready`` reaches their read
inputs, which makes them port registers under sign-off's port skew limit, and
because their write data ends the packer's long paths, whose setup a lead
would cut. Walking each pin's buffer up its own branch was tried first, in
study sessions on run 32a's placed database. It hung the buffers on upper
nets with long wires, which clocked the result SRAMs up to 10 ps later at FF
and gave them 11 to 25 more padded inputs, so it was dropped.

Hold repair keeps setup slack on long paths. After the tree
(``flow/cts.tcl``) and on the global routes (``flow/route_repair.tcl``) hold
repair runs with a setup margin of ``DSU_HOLD_SETUP_MARGIN`` (125 ps), the
ECO's setup margin of 40 ps and the 85 ps that an HB1xp67 takes at SS at a
memory input. It then pads a pin that a long path shares on the short path's
own branch, for example behind the packer's carry flop that starts it. The
global route step's own repair fixes hold with no setup margin, so the flow
skips it
(``SKIP_INCREMENTAL_REPAIR``), and the hook runs the same repairs on a first
global route of its own before the step routes the repaired netlist afresh.
Run 32c had the lead and the margin after the tree only. There the global
route step's repair put buffers on shared nets of the long paths, such as
``hold5815`` behind ``u_seq.word_stored[3]``, on the worst setup path into 84
of the result SRAMs' write data pins.

The lead at FF of each moved pin in run 32d, from the hook's log::

    [INFO FLW-0962] u_abuf.u_sram_high.u_sram/rclk from clknet_1_0__f_clk, 65.9 um away, clocked 20.9 ps earlier at FF.
    [INFO FLW-0962] u_abuf.u_sram_low.u_sram/rclk from clknet_0_clk, 69.7 um away, clocked 39.0 ps earlier at FF.
    [INFO FLW-0962] u_bbuf.u_sram_high.u_sram/wclk from clknet_1_0__f_clk, 94.3 um away, clocked 13.1 ps earlier at FF.
    [INFO FLW-0960] u_rbuf.u_sram_high.u_sram keeps its place in the tree: a port reaches its inputs.

The eight leads are 13.1 to 39.0 ps, since the taps lie at the tree's own
levels.

Results
=======

Runs 32b to 32d are development runs of release 1.3's RTL with the changes
of commits 55cbb24 (runs 32b and 32c) and 13429ec (run 32d). Run 32b has the margin after the tree alone and was taken to
the routed layout only, on the flow's extraction. It kept 55 memory-input
cells, 54 of them at the stream SRAMs, whose inputs have over 400 ps of setup
slack, and its worst setup into the result SRAMs' write data rose from +69.9 to
+88.1 ps on that extraction. Runs 32c and 32d went through ``make eco`` and
``signoff run signoff/dsu_900.toml --only parasitics,slack`` (32d also with
``clocks`` and ``electrical``, into ``build/signoff/hold_after_d``). Their
figures against release 1.3 are given in the following table. Hold cells are
counted on the final netlist, and "routed" is the layout ahead of the ECO.

=================================================  ================  ===============  ===============
Figure                                             1.3 (run 32a)     Run 32c          Run 32d
=================================================  ================  ===============  ===============
hold cells at memory inputs, stream SRAMs          55                0                0
hold cells at memory inputs, result SRAMs          11                7                1
least hold slack at stream SRAM inputs, FF         +10.3 ps          +24.4 ps         +24.9 ps
least hold slack at result SRAM inputs, FF         +14.9 ps          +12.8 ps         +16.3 ps
least setup at stream SRAM inputs, SS              +439.0 ps         +485.3 ps        +477.4 ps
result write data, worst setup at SS, routed       +80.9 ps          +90.2 ps         +92.5 ps
result write data, worst setup at SS               +62.6 ps          +63.6 ps         +62.5 ps
hold cells on that path                            HB1xp67, 84 ps    none             none
result SRAM inputs whose worst setup path          23, from          104, from        24, from
passes a hold cell, and the least of them          +62.6 ps          +58.7 ps         +74.5 ps
``st_ready`` to result read address, setup, SS     +64.1 ps          +58.7 ps         +103.3 ps
setup, functional, SS                              +40.4 ps          +51.4 ps         +49.5 ps
hold, functional, SS and FF                        +24.8, +10.2 ps   +25.0, +10.1 ps  +23.6, +10.2 ps
hold cells in all, their area                      999, 70.1 um2     925, 65.6 um2    925, 65.6 um2
clock buffers added for the lead                   none              8                8
mean clock arrival at SS, clock skew               203.6, 25.8 ps    not run          216.3, 34.0 ps
port registers' skew at SS (limit 55.6 ps)         15.1 ps           not run          16.9 ps
ECO: cells added, SLVT cells kept                  16, 547           17, 565          18, 564
=================================================  ================  ===============  ===============

The ECO's threshold step turns SLVT cells back to RVT or LVT wherever the
worst setup through them stays at 60 ps or more, so after the ECO the result
SRAMs' worst write data setup sits near 60 ps in every run, and the gain shows
on the routed layout (+80.9 to +92.5 ps) and in the worst path no longer
passing a delay cell. The one memory-input cell left in run 32d, ``hold4962``
at ``u_rbuf.u_sram_low`` ``wdata_in[50]``, had 125 ps of setup after the tree
and keeps +80.6 ps at SS after the ECO. Run 32d's hold cells on the result
SRAMs' short branches make 60 of their inputs' worst hold paths pass a hold
cell, against 21 before, with the cells away from the pins.

The new buffers load the taps near the root, which put the mean clock
arrival at SS 12.7 ps later, and the stream SRAMs' lead widens sign-off's
clock skew figure from 25.8 to 34.0 ps. The clock figures of release 1.3
come from ``signoff run signoff/dsu_900.toml --only
parasitics,clocks,electrical --out build/signoff/hold_before_clocks -j 4 -D
layout=base_eco``, which passed.

Release 1.5
===========

Runs 32a to 32d hold release 1.3's RTL. Release 1.5's layout, with the
retimed sign select, the pin plan and the spread spares, was built by ``make
signoff`` in the workspace at 8 threads (runs 33a and 33b), and ``make
memory-inputs`` read its sign-off extraction at 900 MHz. The hold cells
whose loads are all memory pins were counted on its final netlist in an
OpenSTA session, as for the table above. The figures are given in the
following table.

=================================================  ================  ===============
Figure                                             1.3 (run 32a)     1.5 (run 33b)
=================================================  ================  ===============
hold cells in all                                  999               1,072
hold cells at memory inputs, stream SRAMs          55                2
hold cells at memory inputs, result SRAMs          11                11
result write data, worst setup at SS               +62.6 ps          +61.7 ps
hold cells on that path                            HB1xp67, 84 ps    none
result SRAM inputs whose worst setup path          23                19
passes a hold cell
least setup at the result SRAMs' inputs, SS        not counted       +42.8 ps
                                                                     (``wen_in``)
least hold at the memory inputs, FF                +10.3 ps          +15.2 ps
setup, functional, SS, 900 MHz                     +40.4 ps          +42.8 ps
=================================================  ================  ===============

The result SRAMs keep eleven cells at their inputs. None lies on the worst
write data path, which starts at the packer's hold count and keeps +61.7 ps.
The least setup into the result SRAMs is the write enable of the high SRAM
(+42.8 ps), which is also the worst path of the layout at 900 MHz::

    memory inputs at SS, max paths, build/signoff/dsu_900/layout/final.v
    u_rbuf.u_sram_high.u_sram     144         11       42.8  wen_in
    u_rbuf.u_sram_low.u_sram      144          8       61.7  wdata_in[10]
    result write data max 61.7 ps at u_rbuf.u_sram_low.u_sram/wdata_in[10], from u_pack.hold_count[1]$_DFF_P_/QN, hold cells on it: none

Release 1.6
===========

Release 1.6 puts a clock gate in front of every SRAM clock pin. The layout
step that clocks the stream SRAMs ahead now moves each memory's gate, behind
a new buffer, to a tap of the tree earlier by the lead (20 ps at FF) and a
buffer's delay, and takes a still earlier tap while the measured advance is
short (design review, K1). The result SRAMs' gates stay where the tree puts
them. The figures of the workspace rebuild (development run 34w), counted as
for release 1.5, are given in the following table.

=================================================  ================  ===============
Figure                                             1.5 (run 33b)     1.6 (run 34w)
=================================================  ================  ===============
hold cells in all                                  1,072             1,074
hold cells at memory inputs, stream SRAMs          2                 56
hold cells at memory inputs, result SRAMs          11                9
result write data, worst setup at SS               +61.7 ps          +43.5 ps
hold cells on that path                            none              ``hold4372``
least setup at the result SRAMs' inputs, SS        +42.8 ps          +42.6 ps
                                                   (``wen_in``)      (``wen_in``)
least hold at the memory inputs, FF                +15.2 ps          +24.3 ps
setup, functional, SS, 900 MHz                     +42.8 ps          +41.7 ps
=================================================  ================  ===============

The stream SRAMs' count is a miss against release 1.5. The clock tree step
reported the advance of each stream SRAM pin::

    u_abuf.u_sram_high.u_sram/rclk from clknet_0_clk, 84.9 um away, clocked 19.8 ps earlier at FF.
    u_abuf.u_sram_low.u_sram/wclk from clknet_0_clk, 67.5 um away, clocked 34.5 ps earlier at FF.
    u_bbuf.u_sram_high.u_sram/rclk from clknet_0_clk, 139.4 um away, clocked 11.5 ps earlier at FF.
    u_bbuf.u_sram_high.u_sram/wclk from clknet_0_clk, 139.4 um away, clocked 10.0 ps earlier at FF.

With the memories' gates the free-running part of the tree is short, and
the only tap early enough for every stream SRAM is the root's net. For the B
stream's high SRAM that tap is 139 um away, and the smallest tree buffer
beside the root drives that wire to the gate, so the pin gains 10 to 11.5
ps of the 20 ps. Hold repair then put 57 cells on that SRAM's inputs,
mostly its write data. Hold holds (+24.3 ps at the memory inputs at FF),
and no setup path into the stream SRAMs is near its limit (+196.8 ps at
least). A stronger buffer for the long wire, or the buffer placed beside
the gate with the wire on the root's side, would give the lead back. It was
tried after the release run, as development run 34x1, and not taken into
the release.

Run 34x1 gave the new buffer the tree's strongest kind (BUFx16f) in place of
the smallest, on release 1.6's RTL and flow otherwise, from a fresh build at
8 threads. Every stream SRAM pin then gained 20.9 to 41.8 ps, the B stream's
high SRAM 20.9 and 22.4 ps, and the final netlist held no hold cell at the
stream SRAMs' inputs and 6 at the result SRAMs'. Sign-off's slack, clock,
electrical and power checks at the 900 MHz grade passed with +42.1 ps of
setup and +10.4 ps of hold at FF, and 42.75 mW on the workload. Its
standard-cell leakage was 0.1247 mW, 0.3 uW above the target of half of
release 1.5's. Its logic kept more leakage at low thresholds (LVT 24.8
against 20.2 uW, SLVT 27.1 against 23.5 uW in run 35), which the changed
placement and routing left on tight paths. Run 34x2, the same layout with
the first ECO round's guard band at 2 ps in place of 10 ps, left 0.1252 mW
and +9.9 ps of hold at FF, so the guard band was not the cause. The release
keeps the layout of run 35, which meets the power targets, and the stronger
buffer is left for the next layout together with a leakage margin.

Report lines
============

``make memory-inputs SIGNOFF_OUT=build/signoff/hold_after_d`` (run 32d)::

    memory inputs at SS, max paths, build/signoff/hold_after_d/layout/final.v
    u_bbuf.u_sram_high.u_sram      80          1      477.4  raddr_in[1]
    u_rbuf.u_sram_high.u_sram     144         11       62.2  wen_in
    u_rbuf.u_sram_low.u_sram      144         13       62.5  wdata_in[9]
    result write data max 62.5 ps at u_rbuf.u_sram_low.u_sram/wdata_in[9], from u_pack.hold_read$_DFFE_PP_/QN, hold cells on it: none
    memory inputs at FF, min paths, build/signoff/hold_after_d/layout/final.v
    u_abuf.u_sram_high.u_sram      80          0       26.5  raddr_in[1]
    u_rbuf.u_sram_low.u_sram      144         31       16.3  wdata_in[33]

Sign-off of run 32d, ``signoff run signoff/dsu_900.toml --only
parasitics,slack,clocks,electrical --out build/signoff/hold_after_d -j 4 -D
layout=hold_d_eco``, and two items of its report::

    PASS  electrical   13 of 13 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  clocks       10 of 10 items passed, 345 s
    figures: period_ns=1.111 setup_slack_ns=0.049482 hold_slack_ns=0.010238
    slack   setup/func/SS          0.049482 ns, cpl_ready to u_seq.stores_done[4]$_DFF_P_/D
    clocks  port_skew/func/SS/clk  0.016891 ns (at most 0.05555), 0 of 616 port registers over

The floorplan check of run 32d's routed layout (``make check-floorplan-routed
ROUTED_DEF=build/flow/results/asap7/dsu/hold_d_eco/6_final.def``)::

    slvt_share               pass  1.8 % of 31728 cells                             at most 32 %
    utilization              pass  51.3 %                                           48 to 52 %
    check_floorplan: all 22 checks passed on build/flow/results/asap7/dsu/hold_d_eco/6_final.def

``make memory-inputs`` stops with ``memory_inputs: FAIL`` and exit 1 on a
missing netlist (``SIGNOFF_OUT=build/signoff/nonexistent``) and on a corner
other than SS or FF, which were tried.

Not checked
===========

The runs are on release 1.3's RTL, and release 1.5's retimed RTL was not laid
out with these changes, so its figures must be taken again. Only the
parasitics, slack, clocks and electrical checks of sign-off ran, at the
900 MHz grade only. Routing, antennas, DRC, LVS, drop, equivalence, the
gate-level bench and the project's own checks other than the floorplan check
did not run on runs 32c and 32d, and the ECO's hold repair keeps no setup
margin of its own. The lead is not held to a value: it follows the tree's tap levels and
came out at 13.1 to 39.0 ps. All SRAM timing rests on the typical-only view
and is an estimate. The margin of 125 ps holds on the placement and global
route estimates only, and routing and the ECO can take it below that, as on
``hold4962``.
