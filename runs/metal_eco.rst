.. =============================================================================
.. metal_eco.rst  Run record: metal-only ECO with spare cells
.. =============================================================================

===============================
Metal-only ECO with spare cells
===============================

.. sectnum::

Change
======

Release 1.4 stores an overflowed result with the sign of the true result,
also when its stored digits are all zero (run record "Sign of an overflowed
zero result"). The change is made on release 1.3's routed database after its
timing ECO, with two spare cells and new wires only. Every cell keeps its
master and place, fill included, and the pins and the clock tree are those
of release 1.3. ``make flow-eco-spare`` runs ``flow/eco_spare.tcl`` on the
database of variant ``base_eco`` and writes variant ``overflow_sign``, which
goes through the flow's final report and GDS step. The runs of this record
are at 8 threads.

The packer's select of the sign code changes from "minus and not zero" to
"minus and not zero, or minus and overflow". In the netlist of release 1.3
the sign nibble is formed by four OAI22 gates, one a bit, each taking the
inverted outputs of the plus and minus code registers and two select pins.
The script finds them by query from ``u_seq.word_plus_code`` and
``u_seq.word_minus_code``, and from them the old select and its inputs, as
given in the following table.

===========================  ==========  =============================================
Function                     Net         Found as
===========================  ==========  =============================================
minus and not zero           _06280_     select pins paired with the plus code, from
                                         the AND2 ``_25664_``
its complement               net315      select pins paired with the minus code, from
                                         the inverter ``rebuffer315``
true sign of the result      _05976_     input of ``_25664_`` whose driver reads
                                         ``u_seq.word_minus``
overflow                     _10128_     the term that the condition code's low bit
                                         ORs with ``_06280_``, and that enables
                                         ``ovf_exc`` with ``u_seq.word_mask_ovf``
sign gates                   4 OAI22     ``_25666_``, ``_25806_``, ``_25963_``, ``_26131_``
===========================  ==========  =============================================

The net edits are the following. The old select nets keep their other loads
(the condition code and the completion), so the condition codes are formed
as before.

* ``spare_align_b_ao32x1_4`` takes A1 from the overflow, A2 and A3 from the
  true sign, B1 and B2 from ``_06280_``, and drives the new net
  ``eco_sign_minus``, the minus select.
* ``spare_align_b_aoi21x1_1`` takes A1 from the overflow, A2 from the true
  sign and B from ``_06280_``, and drives ``eco_sign_plus``, the plus select.
* The four select pins that were on ``_06280_`` move to ``eco_sign_minus``,
  and the four on ``net315`` move to ``eco_sign_plus``.
* Each taken spare's tie cell stays in its place and keeps driving its own
  net (``spare_align_b_ao32x1_4_low``, ``spare_align_b_aoi21x1_1_low``),
  which no pin reads now. Its wires go.

Eight nets are routed again: the two new ones, the four whose pins changed
and the two tie nets. The script destroys their wires inside an incremental
global route, and the detailed router routes them on the layers of the
flow, M2 to M7. It took under a second and left no violation.

The spares are the free ones nearest to the pins that they join. Both lie in
the group of the B alignment pipe, about 8 um from the sign gates, which
placement had put beside the code registers (x = 98 um, y = 68 um), 20 um
above the packer's flags and 40 um from the packer's spare group.

Timing
======

The new select reads the overflow term, which arrives 943 ps after the
clock edge at SS, and the sign is bypassed into the result SRAM's write data
in the cycle in which it is formed (the packer's final flags bypass its
queue, which keeps a two-word subtract at eight cycles). From the select to
the SRAM's ``wdata_in`` the path takes about 380 ps and a hold buffer. At
1.111 ns the data must arrive by 1,229 ps, so the select would have to be
valid by about 850 ps. Synthesis of the patched RTL on its own, at the same
period, estimated -121.5 ps for the whole design (against +1 ps for release
1.3's RTL), so the path is long in any netlist of this RTL.

Three structures were tried, each with the layout script's report of the
changed paths (the paths through the eight select pins) on the flow's
extraction, at 1.111 ns. Runs 30m to 30o are development runs on the
workspace's build of release 1.3 (``make flow-eco-spare``), and the
attempts are given in the following table.

=====  =========================================  ==========  ==========
Run    Spares                                     Setup SS    Hold FF
=====  =========================================  ==========  ==========
30m    AOI21 and inverter in series, packer's     -356.0 ps   +137.0 ps
       group (the plan's first group)
30n    AO32 and AOI21 side by side, B pipe's      -214.8 ps   +122.1 ps
       group (nearest to the pins)
30o    AOI21 and inverter in series, B pipe's     -246.4 ps   +120.3 ps
       group
=====  =========================================  ==========  ==========

Before the edit the changed paths had +44.4 ps on the same extraction. In
run 30m the AOI21 drove 12 fF of wire back to the sign gates (97 ps) and the
inverter 11 fF more (133 ps). Run 30n gives each select one gate from the
overflow, and is released. Its worst path at SS, from run 30n's report::

    940.4 v remap3935/Y (AO21x2_ASAP7_75t_SL)        overflow
   1033.7 v spare_align_b_ao32x1_4/Y (AO32x1_ASAP7_75t_R)
   1086.8 ^ _26131_/Y (OAI22x1_ASAP7_75t_L)         sign bit 3
   1170.7 ^ remap4881/Y (AO22x2_ASAP7_75t_L)        bypass
   1423.9 ^ hold4946/Y (HB1xp67_ASAP7_75t_R)
   1424.4 ^ u_rbuf.u_sram_high.u_sram/wdata_in[51]  required 1228.9

Sign-off's extraction of the released layout gives the figures of the
following table (runs 31a and 31b, the ECO's configurations in the
workspace, and run 31, the release run).

==============================  ===============  ===============
Figure                          900 MHz          800 MHz
==============================  ===============  ===============
setup at SS, release 1.3        +40.4 ps         +179.4 ps
changed paths before the edit   +63.1 ps         +202.0 ps
setup at SS, ECO                -182.2 ps        -43.2 ps
endpoints that miss             128              28
total negative slack            -15.57 ns        -0.45 ns
hold at FF and SS, ECO          +10.2, +24.8 ps  +10.2, +24.8 ps
shift setup at SS, ECO          +5,453.0 ps      +5,453.0 ps
multiply-accumulate loop        +74.6 ps         +213.6 ps
==============================  ===============  ===============

The changed paths' figure before the edit is the layout script's, on
sign-off's extraction of release 1.3 in run 31, at 1.111 ns. The 800 MHz
figure adds the 139 ps of period to it and was not timed on its own, since
every changed path starts and ends at registers and memories of the one
clock. Every path that misses ends
at a data pin of a result SRAM and passes a sign gate. In runs 31a and 31b
the script read the flow's extraction, since that build had no sign-off run
of release 1.3, and the timing-driven global route of the changed nets then
took slightly other routes: setup -182.17 ps against run 31's -182.16 ps,
and the Liberty models differ from run 31's in the last digits. The models
committed are run 31's.

Four more structures were tried afterwards as development runs 30q to 30t,
with versions of the layout script that were not kept. Each puts a 2:1 mux
behind every sign gate, so that the overflow meets one or two gates on the
way to the sign's loads, as given in the following table (setup at SS of the
changed paths at 1.111 ns, flow's extraction).

=====  =========================================================  ======  ==========
Run    Structure                                                  Spares  Setup SS
=====  =========================================================  ======  ==========
30q    mux passing the minus code where the result is minus,      10      -230.0 ps
       zero and overflowed, with its NAND2 in the packer's group
30r    the same with the NAND2 and NOR2 beside the muxes           10      -193.2 ps
30s    mux selected by the overflow between the old sign and a     9       -180.0 ps
       second sign gate on the true sign alone, the overflow's
       complement from the overflow's own three terms
30t    as 30s with the complement from an inverter and the muxes   9       -195.2 ps
       nearest the loads (packer's and register file's groups)
=====  =========================================================  ======  ==========

Run 30s is the best of all seven at 1.111 ns, and its netlist was proved
equal to the patched RTL. No spare group lies within 14 um of the sign's
loads (x = 112 um, y = 48 um), so every structure drives 15 to 30 um of wire
from x1 spares, and a mux costs 80 ps. By the offset between the flow's and
sign-off's extraction in run 30n, run 30s would read about -148 ps at
900 MHz and about -9 ps at 800 MHz at sign-off. It misses both grades as
run 30n does, for 35 ps more, and takes nine spares and 33 nets where run 30n
takes two spares and eight nets, so run 30n stays the released ECO and
leaves the groups' other spares for later changes.

What the layout script's last step shows is the smallest base-layer change
that would serve. With the 79 cells of the changed paths (the overflow's
cone, the sign gates, the bypass and the two spares) in their SLVT twins,
which share footprints and pins so that no wire moves, the changed paths
reach +1.9 ps at 1.111 ns on the flow's extraction in the workspace's build
of runs 31a and 31b, and +2.0 ps in run 31, whose global route read
sign-off's extraction. That change is in the
threshold-voltage implant masks, so it is not metal-only, and it was timed
and not written. A change that held the macro's 40 ps margin would also
register the sign select or drop the bypass of the sign, which changes the
RTL's cycle timing.

Masks
=====

Sign-off's frozen check compares the ECO's layout with release 1.3's. In a
run with every signal layer held (development run 30p), it found the changed
nets' new vias and wires on M1 to M7 and V1 to V6, as their pins are joined
through V1 on M1 and the router took all of M2 to M7. The ECO's
configurations therefore hold V7, M8, V8 and M9 under ``[frozen] layers``,
with ports, placement, base layers, pins, pin order, outline and clock tree
under ``keep``. The changed masks are M1 to M7 and V1 to V6, 13 masks, and
every base layer and the masks of V7, M8, V8 and M9 are release 1.3's.
Routing the changed nets on M2 and M3 alone, with every other net's wiring
held, would change 5 masks. That needs the held nets made special in a
scratch session and the new wiring spliced into the DEF, and was not tried.

Failures on the way
===================

* The first run stopped at ``ODB-0370``: the spares and their ties are
  ``dont_touch``, which bars edits of their pins. The script lifts the mark
  for the edit and sets it again.
* The first report after the edit read -498.7 ps, because the timer kept the
  old parasitics and estimated the new wires until the extraction was read
  with ``-for_timing``.
* With each taken spare's tie net removed, the ties drove nothing and the
  written netlist left them out, so the frozen check counted two cells
  removed. The ties now keep their nets.
* The synthesis of the patched RTL missed the period by its own estimate,
  which no metal-only change can mend.

Not done
========

* The special-net splice that would hold M4 to M7.
* A timing repair of any kind, which would add or resize cells.
* Sign-off of the structures of runs 30q to 30t, whose figures are the
  flow's only.
