.. =============================================================================
.. integration.rst  Notes for placing the DSU macro on the chip
.. =============================================================================

==============================
Manacor-DSU Integration Notes
==============================

.. sectnum::

Macro
=====

Manacor-DSU is delivered as one flat hard macro on ASAP7. The chip places
sixteen copies of it, one beside the load-store unit (LSU) of every core. The
macro contains six SRAM macros and about 27,000 standard cells before
layout, runs on one clock and is full scan. Release 1.6 comes in two speed
grades from one layout, 800 MHz and 900 MHz, which differ only in the
clock's period: the views, pins and port budgets in picoseconds are the
same. It replaces release 1.5 in the same place on the chip, with the same
outline, ports and pins, which are those of release 1.3, so a chip routed
to release 1.3 or 1.5 needs no change of its routes to the macro. Every
port behaves as in release 1.5 in every cycle. Release 1.6 recovers power:
each SRAM port's clock and every register group that runs while nothing is
in flight pass a clock gate, and cells with timing slack take a higher
threshold voltage. The figures of these notes are measured on release
1.6's layout in the run that each names. Release 1.7 adds a compact
derivative of the same netlist in four fifths of the die (section Compact
derivative).

The views handed to chip integration are listed in the following table. They
are built from the repository by make (section Views and rebuilding). The
LEF and the four Liberty models are also committed in ``views/``, and
sign-off checks that they equal the ones built from the same commit. One set
of views serves both grades. The Liberty models' arcs do not depend on the
period, and the SDC view carries the 900 MHz grade's period, which a chip at
800 MHz replaces with its own.

=======================  =====================================================
View                     Use
=======================  =====================================================
GDS                      merge into the chip layout
LEF                      placement and routing of the chip
Liberty at SS            chip timing at the setup corner, functional mode
Liberty at FF            chip timing at the hold corner, functional mode
shift Liberty at SS, FF  chip timing of scan shift, at both corners
final netlist            chip netlist, equivalence and gate-level simulation
SPEF                     parasitics of the macro for flat chip timing
SDC                      the macro's constraints by mode (``func``, ``shift``)
scan chain order         the flip-flops of every chain, for the chip's patterns
=======================  =====================================================

The outline was frozen at RTL freeze: a die of 143.64 x 91.26 um (ratio 1.574)
with a core of 141.48 x 89.1 um.

Placement
=========

Each copy is placed with its north edge facing the LSU of its core and its
west edge facing the issue logic. The memory channels (``opa_*``, ``opb_*``,
``st_*``) leave on the north edge, and their budgets assume the LSU is
adjacent. The descriptor and completion channels, ``clk`` and ``rst_n`` leave
on the west edge. The scan ports are on the south edge.

The orientations R0 and MY are planned for the copies. MY moves the west pins
to the east edge and the keep-out to the north-west corner, so the sensor of
that core moves with it. An orientation that turns the north edge away from
the LSU is not planned, because the memory channel budgets rest on a short
wire.

The ports of each edge are given in the following table. The pin counts,
planned pin layers and pin pitch are derived in the Manacor-DSU
Specification, section Floorplan.

======  ============================================
Edge    Ports
======  ============================================
north   ``opa_*``, ``opb_*``, ``st_*``
west    ``desc_*``, ``cpl_*``, ``clk``, ``rst_n``
south   ``scan_*``
east    none
======  ============================================

On the north edge the ``opa_*`` pins lie toward the west, the ``opb_*`` pins in
the middle and the ``st_*`` pins just west of the keep-out.

Pins
====

The signal pins are on M4 on the west edge and on M5 on the north and south
edges. They are release 1.3's pins: every later layout keeps each signal
pin's layer, rectangle and place from release 1.3's LEF, so a chip routed to
release 1.3 needs no change of its routes to the macro. The layout flow places
every pin from a committed pin plan, which ``make pin-plan`` generates from
the LEF of release 1.3's commit, and the placer chooses no pin place.
``make pin-plan-check`` compares the pins of a built LEF with the plan, and
sign-off's frozen check compares the routed layout's ports, pin shapes, pin
order and outline with release 1.5's routed layout, whose pins are release
1.3's (Manacor-DSU Specification, section Pins). The supply pins are the power grid's M9
straps and are not part of the plan.

The pin table below is generated from the LEF by ``scripts/pin_table.py``
(``make pin-table``), so it lists the pins as the chip's router sees them.

.. include:: pins.rst

Keep-out
========

A 15 x 15 um area at the north-east corner of the macro is reserved for the
core's thermal sensor and process monitor. The macro has no cells there and no
wires below M4, so the chip can place the sensor inside the outline and wire
it on M1 to M3. No macro pin lies on the 15 um of the north and east edges
that the keep-out covers, so the sensor's wires can cross the macro boundary
there. The macro's wires on M4 to M7 and its supply straps on M8 and M9
can pass over the sensor. The abstract writer merges obstructions across the
keep-out, so ``make views`` cuts the LEF's obstructions on M1 to M3 (and V1,
V2) back to the keep-out's edge, and the LEF shows those layers free there.

Supply
======

The supply pins (``VDD`` and ``VSS``) are the macro's M9 straps. The chip grid
connects to them from above or by extending them. The macro has no other
supply pins and no power domains.

The specification's limit of 3% on each rail covers the drop from the chip's
bumps to every cell and SRAM of the macro, so it is shared between the chip's
grid and the macro's own grid. The macro takes at most 2.0% (12.6 mV),
measured from its M9 pins with the feed described below, and the chip's grid
keeps at least 1.0 point (6.3 mV) up to those pins. Sign-off holds the macro
to its share with a goal of the chip-feed configuration, which ``make
signoff`` runs after both grades at the 900 MHz grade's power, the higher.

The macro's M9 straps are 1.6 um wide and run north to south over the whole
core, a strap of each net every 5.4 um, VSS at x = 1.62 + 5.4 k um (k = 0 to
26) and VDD at x = 4.32 + 5.4 k um (k = 0 to 25) from the die's south-west
corner. The chip grid feeds them where its own straps cross them. The feed
that the macro's share rests on is given in the following table.

===============================================  ================================
Item                                             Value
===============================================  ================================
chip straps over each copy                       two, at y = 22.8 and 68.4 um,
                                                 45.6 um apart or closer
M9 straps fed at each crossing                   every one, 27 VSS and 26 VDD
current of each rail, 900 MHz grade              67.6 mA
current of each rail, 800 MHz grade              63.4 mA
largest current of one crossing, VDD             6.60 mA, at x = 139.32, y = 22.8
largest current of one crossing, VSS             5.90 mA, at x = 39.42, y = 68.4
median current of one crossing                   0.42 mA VDD, 0.34 mA VSS
smallest current of one crossing                 0.13 mA VDD, 0.05 mA VSS
===============================================  ================================

With this feed the macro's own drop at the 900 MHz grade's power is 1.09%
(6.88 mV) on VSS, at ``u_abuf.u_sram_low``, and 0.85% (5.38 mV) on VDD, at
``u_rbuf.u_sram_high`` (``make ir-chipfeed`` in release run 42). With the
feed along the whole straps, sign-off's ir check reads 0.37% and 0.53% in
workspace run 41g, and 0.35% and 0.48% at 800 MHz. The chip's grid may
therefore drop up to 1.91 points on VSS and 2.15 points on VDD up to the
macro's pins, of which 1.0 point is its budgeted share and the rest margin
of the present layout. Closer crossings or a feed
along the straps lower the macro's drop, and a strap left without a crossing
raises it. The figures count each SRAM at the kit model's power and the
specification's 3 mW together, and are pessimistic by that much. The
current of each crossing is the sum of the branch currents that leave its
feed box on M9 in sign-off's solution of the chip-feed run
(``scripts/chipfeed_currents.py``, run by ``make ir-chipfeed``), on release
1.6's layout at the 900 MHz grade's power in release run 42. The crossings'
currents add up to the rail's 67.6 mA, which release 1.5 drew at 89.5 mA. The largest pass the crossings beside
the result SRAMs (VDD) and the A stream buffer's north SRAMs (VSS), which the
chip's straps must carry. The 800 MHz grade's current is the rail's share of
its sign-off power in the same run at the supply's 0.63 V.

Sign-off's power on the workload run at SS is given in the following table
by part, for one copy and for sixteen, at both grades (workspace run 41g,
with the power report's figures). Every SRAM figure is an estimate.

==================================================  ==========  ===========  ==========  ===========
Part                                                900 MHz     16 copies    800 MHz     16 copies
==================================================  ==========  ===========  ==========  ===========
standard cells, from the workload's activity        7.39 mW     118.2 mW     6.58 mW     105.3 mW
SRAMs, the specification's 3 mW each                18.0 mW     288.0 mW     18.0 mW     288.0 mW
SRAMs, the kit's typical model at the workload      17.18 mW    274.9 mW     15.37 mW    245.9 mW
sign-off's total, which adds both SRAM parts        42.57 mW    681.0 mW     39.95 mW    639.2 mW
==================================================  ==========  ===========  ==========  ===========

Release 1.5 drew 56.41 mW at 900 MHz and 52.28 mW at 800 MHz by the same
count. The chip budgets the standard cells and the specification's SRAM
figure, 25.4 mW a copy and 406.2 mW for sixteen at 900 MHz, and 24.6 mW and
393.3 mW at 800 MHz. The specification's 3 mW a memory is not scaled with
the clock, so the 900 MHz budget of the SRAMs is as much an assumption as
the 800 MHz one. Leakage at SS is 0.89 mW a copy in both grades, of which
the standard cells give 0.116 mW (workspace run 41g).

A copy that is idle, with the clock running, no transfer on any channel
and ``st_ready`` and ``cpl_ready`` high, draws 1.56 mW at 900 MHz and 1.49
mW at 800 MHz at SS, 24.9 mW and 23.8 mW for sixteen, from a simulation of
the routed netlist with the kit's SRAM model (``make power-targets`` in
release run 42).
Release 1.5 drew 34.49 mW and 30.77 mW a copy. The specification's fixed
3 mW a memory is left out of the idle figure, and a chip that budgets it
adds 18 mW a copy. The first transfer after idle is taken in the same cycle as in a busy
copy: every port behaves as in release 1.5.

The kit's model of the register file stands in for the real memory and does
not describe its power, so its figure is an upper estimate only. The reads
that the design repeats in frozen and waiting cycles do not occur in the
workload run (Manacor-DSU Specification, section SRAM reads). Sign-off
adds the specification's 3 mW to each SRAM on top of the model's power, so
its total and the static drop computed from it count each SRAM twice and are
pessimistic.

Clock and reset
===============

The macro has one clock pin, ``clk``, on the west edge. It runs at 900 MHz or
800 MHz, by grade, in the functional mode and at 100 MHz in the shift mode.
There is no divided clock and no clock output. The macro's tree drives 5,707
flip-flops, the read and write clock pins of the six SRAMs and 46 clock gates
from ``clk``. Each SRAM pin is driven by a clock gate of its own.

The insertion delay and skew of the macro's tree are given in the following
table, from a BUFx2_ASAP7_75t_R driving ``clk``. They are the same at both
grades. The mean is that of the flip-flops' arrivals, each taken midway
between its early and late arrival with 5% on-chip variation, and the spread
and skew are those of the same arrivals (``make clock-arrivals`` on
sign-off's netlist and parasitics of each corner in workspace run 41g). The
mean and skew at SS equal sign-off's own figures. The port registers are the
flip-flops that a port's path starts or ends at, and their distance from the
mean is that of sign-off's clocks check.

======  =============  ================  =======  ==========================
Corner  Mean arrival   Flip-flop spread  Skew     Port registers, farthest
                                                  from the mean
======  =============  ================  =======  ==========================
SS      234.1 ps       209.2 to 248.2    39.0 ps  24.9 ps
FF      143.8 ps       128.8 to 153.4    24.6 ps  15.0 ps
======  =============  ================  =======  ==========================

Every port budget counts from this mean arrival (Manacor-DSU Specification,
section Timing budgets). The chip tree must therefore clock the partners'
registers (the LSU's and the issue logic's) later than the macro's ``clk``
pin by the mean arrival, 234.1 ps at SS, so that those registers and the
macro's registers see the same edge within the clock uncertainty of the
specification. The chip tree is balanced at SS. Its error at FF adds to the skew
that the partners' registers see, and an error that clocks a partner's
register ahead of the macro's mean arrival must be covered by that register's
own clock to output and wire, because the budgets' minimum delay is 0 ps.

The Liberty views give the macro's insertion delay as the earliest and the
latest arrival of its clock sinks, 133.4 to 256.9 ps at SS and 80.9 to
157.4 ps at FF with the same driver (``make views-check`` in release run 42,
whose views equal the committed ones). The midway point of the two
(195.2 ps at SS, 119.1 ps at FF) thus lies 38.9 ps and 24.7 ps below the
mean arrival. A chip tree that balances to the Liberty views' insertion
delay must be given the mean arrival of the table as the macro pin's
insertion delay, and not the midway point.

Timed from its Liberty views inside a wrapper with the port budgets of the
specification at 1.111 ns, and with the partners clocked at the mean arrival
of the table, the macro's worst port slacks agree with sign-off's at
900 MHz within 4.9 ps for hold, the model never reading more than 4.6 ps
better, and within 28.0 ps for setup in the functional mode (``make
views-check``, release run 42). The check was not repeated at 1.25 ns, where
the same models and budgets leave every setup slack 139 ps larger. The models
were not timed with the midway point as the partners' clock in this
release; in release 1.1 that read the outputs' hold slack up to 20.6 ps
better than sign-off's (run record "Hand-off views read back"), so the
chip's timing of the ports should use the mean arrival of the table, or the
macro's netlist and SPEF in a flat timing.

``rst_n`` is synchronous to ``clk`` and active low. The issue logic and the
LSU of the core must be reset by the same signal in the same cycle, and they
must drop every outstanding descriptor and return. A line returned after a
reset must belong to a descriptor accepted after it. A reset of one cycle is
enough, because the macro stretches its internal reset to two cycles. The
readies rise at the edge after the first edge that samples ``rst_n`` high, so
the earliest transfer is at the third edge that samples it high. The
cycle-by-cycle sequence is given in the Manacor-DSU Interface Specification,
section Reset.

LSU and issue logic
===================

The contract with the partners is specified in the Manacor-DSU Interface
Specification, sections Descriptor, Configuration packet, Condition codes
and completion, Load-store unit contract, Store stream and Order and shared
resources. Every channel is valid/ready, registered at the macro's edge, and
every output is driven straight from a flip-flop. The issue logic's side
holds the following rules:

* A descriptor is one beat of ``desc_data``. Bits 127 to 64 carry the LSU's
  addressing and are ignored by the unit.
* A configuration packet (``op`` = 0) applies to every descriptor accepted
  after it and to none accepted before it, even those still in flight.
* Every descriptor and configuration packet returns one completion with its
  tag, condition code and exception bits, and completions leave in
  descriptor order.
* A descriptor that breaks a length limit, or has a reserved code, completes
  with a descriptor error and stores nothing.

The LSU's side holds the following rules:

* The LSU returns every line of each stream that a descriptor reads, counted
  as the contract states, in descriptor order, and for a descriptor that ends
  with an error too.
* Lines may arrive before their descriptor is accepted, as far as the pause
  (``opa_ready``, ``opb_ready``) allows.
* A load that overlaps the destination of an older descriptor is returned only
  after the last store beat of that descriptor has been accepted.
* Store beats leave in descriptor order with byte masks, and ``st_last`` marks
  the last beat of each result.
* Every descriptor of ADD, SUB, MUL, SRP, MOVE and EDIT sends one store
  stream, even one that ends with an error. Where it stores nothing, the
  stream is a single beat with a zero byte mask, whose data are unspecified
  (they are the last line that the drain read). The LSU can therefore pair
  streams with descriptors by their codes and order alone.
* A completion is presented only after the last store beat of its result has
  been accepted, and completions leave in descriptor order.

Scan
====

The macro has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which
hold all 5,707 flip-flops. They shift at 100 MHz with ``scan_en`` at 1. The
chains of the layout of release 1.6 are given in the following table, from
the chain order file of ``make views`` (release run 42). The scan shift
simulation of the same layout's final netlist (``make sim-scan``) flushed
every chain.
A chain of odd length inverts, because the kit's scan flip-flop has an
inverted output only.

========  ======  =========
Chains    Length  Inverting
========  ======  =========
0 to 10   357     yes
11 to 15  356     no
========  ======  =========

The chains are stitched by location after global placement. The flip-flops
are sorted from west to east and cut into 16 stripes of equal count, chain 0
taking the westernmost, and each chain runs north through the west half of
its stripe and south through the east half. Once the clock tree is built,
the flip-flops of each chain are put in order by clock leaf, so that two
neighbours on a chain share a leaf wherever the chain allows.

``make views`` writes the order of every chain to ``dsu_scan_chains.txt``,
traced from the final netlist by ``tests/scan/scan_trace.tcl``. It holds one
line for each flip-flop, with its chain, its position counted from
``scan_in`` (position 1 is the flip-flop that ``scan_in`` drives), whether it
holds the complement of the bit shifted in, and its instance name in the
netlist. The order is fixed by the layout, so it changes with every new
layout and must be taken from the views of the release.

``scan_en`` at 1 selects the scan input of every flip-flop and the test
enable (``SE``) of every clock gate, so every gated clock runs while the
chains shift. At 0 each gate follows its functional enable. The 46 clock
gates are the kit's ICGx1_ASAP7_75t_L cells inside ``dsu_clock_gate``.
``scan_en`` reaches its 5,753 loads (5,707 flip-flops and 46 clock gates)
through a buffer tree of its own, with at most 37 loads on a net (``make
check-floorplan-routed`` in release run 42). In the functional mode it
must be held at 0, and the functional Liberty views are written with it
held there. In the shift mode every port has a budget of 4 ns at 100 MHz.
Both modes hold ``scan_en`` constant, so no path from it is timed, and the
chip's test controller must give it time to settle through its
tree between shift and capture.

The shift mode has Liberty models of its own, ``dsu_shift_slow.lib`` and
``dsu_shift_fast.lib``, written with ``scan_en`` at 1. Their libraries are
``dsu_shift_slow`` and ``dsu_shift_fast`` and their cell is ``dsu``, so the
chip's timing loads the functional models for the functional mode and these
for the shift mode, one model a mode. The model writer makes no arcs
conditioned on ``scan_en``, so no single model serves both modes. Both keep
every arc of the functional ports, which sign-off also times in the shift
mode. Timed in a wrapper with the shift budgets of 4 ns, the shift models'
hold slack agrees with sign-off's shift mode within 4.9 ps at SS and FF,
never more than 4.6 ps better, as in the functional mode, and their setup
slack is 5.46 to 5.87 ns (``make views-check``, release run 42).

The chip test controller decides how the chains of the sixteen copies are
joined. The macro has no scan compression and no test points beyond the
chains.

Spare cells
===========

The macro carries spare cells for logic fixes that change only metal and
via masks. From release 1.5 they stand at 31 places spread over the
standard-cell rows, each holding one spare of every kind, so that every
logic cell of the macro has a free spare of each kind within 20 um along x
and y (Manacor-DSU Specification, section Spare cells). Release 1.3's six
groups of 45 left cells up to 60 um from a spare, and release 1.4's ECO
drove 15 to 30 um of wire from x1 spares. The spares of each place are
given in the following table. Together the 31 places hold 248 spares and
248 ties of 47.46 um2 in release run 42, as in development run 32n (run
record "Spare cells spread over the rows").

================  ========================  =====  ==========  ============
Kind              Cell                      Drive  Per place   Whole macro
================  ========================  =====  ==========  ============
scan flip-flop    ``SDFHx1_ASAP7_75t_R``    x1     1           31
inverter          ``INVx2_ASAP7_75t_R``     x2     1           31
buffer            ``BUFx4f_ASAP7_75t_R``    x4     1           31
NAND2             ``NAND2x2_ASAP7_75t_R``   x2     1           31
NOR2              ``NOR2x1_ASAP7_75t_R``    x1     1           31
AOI               ``AOI21x1_ASAP7_75t_R``   x1     1           31
XOR2              ``XOR2x2_ASAP7_75t_R``    x2     1           31
2:1 mux (AO32)    ``AO32x2_ASAP7_75t_R``    x2     1           31
================  ========================  =====  ==========  ============

The places lie on a staggered lattice of 26 x 20 um centred on the core,
and four more fill the corners beside the memories and the keep-out. Three
places lie inside the register file's fence. The places are found anew on
each build from the rows, so they depend on the floorplan and not on the
placement. A place's cells lie about 1 um from it, and up to 5 um in a
narrow pocket. From release 1.6 every spare is RVT, the flip-flop
included, and a fix can give a spare the flavor of its path by a change of
master alone (Manacor-DSU Specification, section Threshold voltage plan). The flow's report ``3_spares.txt`` lists the places, and the
final netlist and DEF give every spare's cell and position.

A spare is named ``spare_PLACE_KIND_N``, such as ``spare_p17_ao32x2_0``,
and its own tie cell ``spare_PLACE_KIND_N_tie`` holds all of its inputs low
through the net ``spare_PLACE_KIND_N_low``. Places are numbered from south
to north and then from west to east. A spare's outputs are open. The spare
flip-flops have their clock tied low and are on no scan chain, so the chain
order file lists none of them. The spares sit in the final netlist as cells
whose outputs drive nothing. They reach no port, so they add no pin to the
LEF and no timing arc to the Liberty views, and they add only their leakage
to the macro's power. Releases 1.5 and 1.6 take no spare, and release 1.6
gives every spare the RVT flavor.

An ECO can count on a spare of every kind within 20 um of the logic it
changes. At SS, an x2 spare driving 20 um of wire takes about 10 ps for the
wire, a quarter of the timing ECO's setup margin of 40 ps, and the x4
buffer drives about 40 um for the same. An x1 spare (NOR2, AOI21,
flip-flop) takes about 20 ps for 20 um. A taken spare's inputs and output
are on design nets, and its tie cell keeps driving its own net, which no pin
reads. ``make check-floorplan-routed`` counts free and taken spares, fails
on a spare that is half taken, and gives the largest distance from any cell
to a free spare of each kind, which it holds to 20 um. After an ECO that
takes spares the check may fail on that distance near the change, which
the ECO's record then states.

A metal-only ECO is made as release 1.4's was. Its nets and wires change,
while every cell keeps its master and place, so the base layers stay those
of the release.

1. The fix is made in the RTL, the reference model and the case files, as a
   patch in ``eco/`` that make applies to a copy. The release's RTL stays,
   so that ``make`` rebuilds its database.
2. The fix is mapped onto the release's netlist by hand: which nets carry
   the old function, which spares give the new one and which pins move.
   Synthesis of the patched RTL shows the new function, though not in the
   release's gates.
3. A script on the routed database finds those nets by query from named
   registers, takes the free spares of the right kind nearest to the pins
   that they join, moves the pins, and reports the changed paths' timing
   before and after. Release 1.4's script (``flow/eco_spare.tcl`` at commit
   38b9fc7) is the model. A spare flip-flop would join the nearest leaf net
   of the clock tree and be listed as an exception to the frozen clock tree.
4. The wires of every net whose pins changed are removed, and the router
   wires those nets again by incremental global and detailed routing. In
   release 1.4 it moved no other net's wires. Fill stays.
5. The ECO has sign-off configurations of their own at both grades, with
   the locked limits, a ``[frozen]`` table that holds ports, placement,
   base layers, pins, pin order, outline, clock tree and the layers that
   the change does not need, and goals of no cell changed and the nets
   rerouted. Sign-off proves the ECO's netlist equal to the patched RTL's
   synthesis, and the equivalence check proves it equal to the patched RTL
   itself. The own checks run again, and the views are rebuilt.

Release 1.4's change routed eight nets again on M2 to M7, whose new vias land
on the cells' M1 pins, so the changed masks were M1 to M7 and V1 to V6. Every
base layer, V7, M8, V8 and M9 were release 1.3's, which sign-off's frozen
check proved. Holding more masks means making every other net's wiring fixed
before routing, which has not been tried. A spare flip-flop that an ECO
takes stays off the chains unless the ECO also links it into one, and its
state is then not scanned.

ECOs
====

Release 1.2 was release 1.1 with one functional ECO, the SRAM read ECO,
added to release 1.1's routed database by a scripted stage. Release 1.3
carries that change in its RTL and builds a new layout. Release 1.4 was
release 1.3's layout with a metal-only ECO on two spare cells, which missed
setup at both grades because its sign select read the late overflow term.
Release 1.5 carries that rule in its RTL, with the sign taken from flags
that arrive early (Manacor-DSU Specification, section Edit unit and result
packer), and builds a new layout with release 1.3's pins and spares spread
for the next metal-only change (section Spare cells). Release 1.6 keeps
that place and those pins and adds the clock gates of its power recovery
in a new layout. The timing ECO on the routed layout (``flow/eco.tcl``)
stays part of every build: in two rounds it repairs setup and hold on
sign-off's extraction and gives every cell outside the clock network the
highest threshold that its slack allows (Manacor-DSU Specification, section
Threshold voltage plan). Release 1.2's
and release 1.4's ECO stages and configurations are kept at their own
commits (f369497 and 38b9fc7).

Views and rebuilding
====================

Every view is built from the repository by make, in the order below. ``make
signoff`` runs the first four steps itself, at 8 threads, from a clean build
folder, and both grades' sign-off then compares the LEF and the four Liberty
models with the copies in ``views/``.

1. ``make release-1-5-layout`` builds release 1.5's routed layout from its
   own commit (dc5f521), once, as the start of sign-off's frozen check of
   the ports, pins, pin order and outline, and takes sign-off's extraction
   of it for the idle power's baseline.
2. ``make synth`` synthesizes the RTL at the 900 MHz grade's period, and
   ``make flow-final`` places the pins from the pin plan, places, routes and
   finishes the layout.
3. ``make eco`` has sign-off extract the routed layout at the 900 MHz grade
   and runs the timing ECO on that extraction (variant ``base_round``),
   then has sign-off extract that layout and runs the ECO's second round,
   which changes thresholds only and gives the released layout (variant
   ``base_eco``).
4. ``make views`` writes every view into ``build/views`` from the released
   layout and prints each view's path and sha256 checksum.
5. ``make pin-table`` writes the pin table of section Pins from the LEF,
   ``make pin-plan-check`` compares the LEF's signal pins with the pin plan
   and with release 1.5's LEF, and ``make views-check`` reads the views
   back as the chip does.

How each view is written is given in the following table.

=============  =======================  =============================================
View           File                     Written by
=============  =======================  =============================================
GDS            ``dsu.gds``              the released layout's GDS merge, copied with its
                                        date stamps set to zero by
                                        ``flow/gds_dates.py``
LEF            ``dsu.lef``              the abstract writer in the slow session, with
                                        the obstructions of M1 to M3 (and V1, V2) cut
                                        back to the keep-out's edge by
                                        ``flow/lef_keepout.py``
final netlist  ``dsu.v``                the slow session, without taps, fillers and
                                        decaps
Liberty at SS  ``dsu_slow.lib``         the timing model writer, in a session with
                                        the slow cells only, from
                                        ``constraints/views_func.sdc``
Liberty at FF  ``dsu_fast.lib``         the same, in a session with the fast cells
                                        only
shift Liberty  ``dsu_shift_slow.lib``   the same for each corner, from
               ``dsu_shift_fast.lib``   ``constraints/views_shift.sdc``
SPEF           ``dsu_slow.spef``        one extraction with the kit's RC rules, which
               ``dsu_fast.spef``        are the same for both corners
SDC            ``dsu_func.sdc``         the constraints of each mode as read on the
               ``dsu_shift.sdc``        layout, with the port budgets' reference
                                        register, the functional one at 1.111 ns
chain order    ``dsu_scan_chains.txt``  ``tests/scan/scan_trace.tcl`` from the final
                                        netlist
scan patterns  ``dsu.stil``             ``make patterns`` from the released layout's
                                        routed netlist, into ``build/patterns``
                                        (section Manufacturing test)
=============  =======================  =============================================

The LEF and the four Liberty models begin with a header that names ``make
views`` (``flow/view_header.py``) in place of the writer's own version line.
Three builds of the final layout from a clean build folder at 8 threads gave
every view byte for byte the same, the GDS once its date stamps were
cleared, and the LEF and both functional models equal to the committed
copies (run record "Hand-off views read back"). At 4 threads (development
run 24v) ``make views`` gave the same views again, and the shift models were
built at 4 threads only. After a change of the layout, the five files
(``dsu.lef``, ``dsu_slow.lib``, ``dsu_fast.lib``, ``dsu_shift_slow.lib`` and
``dsu_shift_fast.lib``) are copied from ``build/views`` into ``views/`` and
``make pin-table`` is run again, and all six are committed together. The
views of release 1.3 were built so. Their LEF keeps release 1.2's outline,
pin sides, pin layers and keep-out, but the placer sets the pins' places
along their edges on every build, so 585 of its 608 pin sections moved from
release 1.2's places, and the supply pins did not. Layouts after release 1.4
place every signal pin from the pin plan (section Pins), and ``make
pin-plan-check`` confirms that the rebuilt LEF's signal pins equal release
1.3's.

``make views-check`` checks that the LEF, the netlist and the four Liberty
views have the same pins with the same directions, that no pin lies on the
keep-out's edges and that the LEF leaves M1 to M3 free over the keep-out. It
then times each Liberty view inside a wrapper with the port budgets of its
mode, and fails on a negative port slack. For each port group it prints the
worst setup and hold slack beside sign-off's from the timing report of the
same mode and corner, in the sign-off run that ``VIEWS_SIGNOFF`` names
(``build/signoff/dsu_900``, the sign-off run at the 900 MHz grade, by
default). It fails when that run read another LEF,
when its report can't be read or lacks a group, or when a model's hold slack
reads more than 5 ps better than sign-off's. Sign-off's report gives the
LEF's checksum only when the run includes its rebuilt check, as the run of
``make signoff`` does, so a run of a few checks alone fails the comparison.
After ``make signoff`` on a new layout, ``make views-check`` therefore prints
the comparison of that layout.

Compact derivative
==================

Release 1.7 adds a compact derivative beside release 1.6's layout: a second
layout of the same netlist in at most four fifths of the frozen die, for a
chip whose floorplan is bound by area (Manacor-DSU Specification, section
Compact derivative). Both layouts are the same ``dsu`` module, with the same
ports, port budgets, clock, reset, scan chains and behaviour at every port,
and both are signed off at 800 MHz and 900 MHz. They differ in outline, pin
places, memory places, power grid phase, timing arcs and power. The
derivative's figures below are from workspace run 41g and release run 42 of
the run records, each named where it is used (run record "Sign-off of the
rebuilt layouts").

The outlines are compared in the following table, with the utilization
from sign-off in workspace run 41g.

=====================================  =====================  =====================
Item                                   Release 1.6            Compact derivative
=====================================  =====================  =====================
die                                    143.64 x 91.26 um      129.384 x 81.0 um
die area                               13,108.6 um2           10,480.1 um2
core                                   141.48 x 89.1 um       127.224 x 78.84 um
keep-out, lower left corner            (128.64, 76.26)        (114.384, 66.0)
utilization of the routed design       51.7 %                 64.9 %
=====================================  =====================  =====================

Sixteen copies of the derivative take 167,681.6 um2 in place of
209,737.6 um2, so that the chip gains 42,056.0 um2 (2,628.5 um2 a copy).

Every port keeps its edge, layer and shape, and each edge keeps its pins in
release 1.6's order, but the places along each edge are the derivative's
(``flow/pin_plan_compact.csv``), so the chip's routes to the macro differ.
The north pins lie between 8.4 and 113.3 um and end 1.08 um from the
keep-out, and the west pins between 1.6 and 44.7 um, below the A low
SRAM. The
keep-out keeps its size and rules at the new north-east corner. The pin
table of the derivative is generated from its LEF by ``make pin-table
LAYOUT=compact``:

.. include:: pins_compact.rst

The M9 straps keep their width and pitch, VSS at x = 1.998 + 5.4 k um
(k = 0 to 23) and VDD at x = 4.698 + 5.4 k um (k = 0 to 22). Fed where
chip straps 45.6 um apart cross them at y = 17.7 and 63.3 um, the drop at
the 900 MHz grade's power is 1.42 % on VDD and 1.29 % on VSS (``make
ir-chipfeed LAYOUT=compact`` in release run 42), within the macro's share of
2.0 %. Each rail draws 67.7 mA, and one crossing carries at most 8.50 mA
(VDD, at x = 123.50 um, y = 63.3 um) and 7.28 mA (VSS, at x = 34.40 um,
y = 63.3 um), against 6.60 and 5.90 mA on release 1.6's layout.

Sign-off's power on the workload run at SS (workspace run 41g) and the idle
power of the routed netlist (``make power-targets LAYOUT=compact`` in release
run 42) are given in the following table, for one copy and for sixteen.
Every SRAM figure is an estimate, as for release 1.6.

==================================================  ==========  ===========  ==========  ===========
Part                                                900 MHz     16 copies    800 MHz     16 copies
==================================================  ==========  ===========  ==========  ===========
standard cells, from the workload's activity        7.51 mW     120.2 mW     6.70 mW     107.1 mW
SRAMs, the specification's 3 mW each                18.0 mW     288.0 mW     18.0 mW     288.0 mW
SRAMs, the kit's typical model at the workload      17.16 mW    274.5 mW     15.35 mW    245.6 mW
sign-off's total, which adds both SRAM parts        42.67 mW    682.7 mW     40.04 mW    640.7 mW
idle, without the fixed SRAM power                  1.59 mW     25.5 mW      1.52 mW     24.3 mW
==================================================  ==========  ===========  ==========  ===========

The chip budgets the standard cells and the specification's SRAM figure,
25.5 mW a copy and 408.2 mW for sixteen at 900 MHz. Leakage at SS is
0.89 mW a copy, of which the standard cells give 0.114 mW (workspace run
41g).

A chip takes one of the two layouts for all of its copies. Both sets of
views name the macro ``dsu``, so a chip that placed both would have to
rename one of them, which the repository does not provide. The
derivative's views are written by ``make views LAYOUT=compact`` into
``build/views_compact/``, with the same file names as release 1.6's, and
its LEF and Liberty models are committed in ``views/compact/``. A chip that
moves from release 1.6 to the derivative takes the new LEF, Liberty models,
GDS, netlist and SPEF together, times the copies again with the new models
and routes to the new pin places.

1 GHz grade
===========

Release 1.8 adds a layout for a chip that clocks the unit at 1 GHz, a third
layout of release 1.6's RTL, synthesized at 1.0 ns (Manacor-DSU
Specification, section 1 GHz grade). It takes release 1.6's place in the
chip: its outline, keep-out, ports, pins, pin order and grid are release
1.6's, so it replaces release 1.6's layout in the same place, with the same
routes to its pins and the same chip-feed points. Its ports have the same
budgets in picoseconds, so the descriptor inputs keep 320 ps and the
completion outputs 350 ps inside the macro. Its figures below are those of
the layout that release 1.11 rebuilt, from workspace run 41g and release run
42 of the run records, each named where it is used (run record "Sign-off of
the rebuilt layouts").

The layout that a chip takes at each clock is given in the following table.
Every layout is the same ``dsu`` module with the same behaviour at every
port.

=========  ====================================  ======================  ==================
Clock      Layout                                Views                   Configuration
=========  ====================================  ======================  ==================
800 MHz    release 1.6, or the compact           ``views/``,             ``dsu``,
           derivative where area binds           ``views/compact/``      ``dsu_compact``
900 MHz    release 1.6, or the compact           ``views/``,             ``dsu_900``,
           derivative where area binds           ``views/compact/``      ``dsu_compact_900``
1,000 MHz  the 1 GHz grade                       ``views/fast/``         ``dsu_1000``
=========  ====================================  ======================  ==================

The 1 GHz grade is signed off at 1 GHz only. A chip that runs it slower
keeps its timing, but it pays the grade's higher leakage for nothing, so it
should take release 1.6's layout.

Sign-off's power on the workload run at SS at 1 GHz (workspace run 41g) and
the idle power of the routed netlist (``make power-targets LAYOUT=fast`` in
release run 42) are given in the following table, for one copy and for
sixteen. Every SRAM figure is an estimate, as for release 1.6.

==================================================  ==========  ===========
Part                                                1 GHz       16 copies
==================================================  ==========  ===========
standard cells, from the workload's activity        8.37 mW     133.9 mW
SRAMs, the specification's 3 mW each                18.0 mW     288.0 mW
SRAMs, the kit's typical model at the workload      19.04 mW    304.6 mW
sign-off's total, which adds both SRAM parts        45.41 mW    726.5 mW
idle, without the fixed SRAM power                  1.77 mW     28.3 mW
==================================================  ==========  ===========

The chip budgets the standard cells and the specification's SRAM figure,
26.4 mW a copy and 421.9 mW for sixteen. Leakage at SS is 0.91 mW a copy,
of which the standard cells give 0.133 mW, against 0.116 mW in release 1.6
(workspace run 41g). Of the standard cells' leakage, SLVT cells give 22.8 %,
LVT cells 41.6 % and RVT cells 35.6 %, from 463, 3,777 and 27,882 cells
(``make power-targets LAYOUT=fast`` in release run 42).

Fed where chip straps 45.6 um apart cross the M9 straps at y = 22.8 and
68.4 um, as for release 1.6, the drop at 1 GHz is 0.90 % on VDD and 1.16 %
on VSS (``make ir-chipfeed LAYOUT=fast`` in release run 42), within the
macro's share of 2.0 %, against 0.85 % and 1.09 % for release 1.6 at
900 MHz. Each rail draws 72.1 mA, and one crossing carries at most 6.99 mA
(VDD, at x = 139.32 um, y = 22.8 um) and 6.26 mA (VSS, at x = 39.42 um,
y = 68.4 um). Fed over all of its M9 straps, the drop is 0.67 % (sign-off's
ir check in workspace run 41g).

The grade's views are written by ``make views LAYOUT=fast`` into
``build/views_fast/``, with the same file names as release 1.6's, and its LEF
and Liberty models are committed in ``views/fast/``. A chip that moves from
release 1.6 to the grade takes the new Liberty models, GDS, netlist and SPEF
together and times the copies again with the new models. Its LEF has release
1.6's pins. The grade's hold at FF is +10.2 ps and its setup at SS +23.7 ps
in workspace run 41g, so the ECO margin at 1 GHz is 20 ps in place of 40 ps.

Manufacturing test
==================

The macro is tested through its scan ports with stuck-at patterns that the
project generates for each layout (Manacor-DSU Specification, section
Manufacturing test). The chip must bring the ports in the following table to
the tester, or to the chip's own test controller, with the timing of the
protocol below.

=====================  =========  =================================================
Port                   Direction  Use in test
=====================  =========  =================================================
``clk``                in         shift and capture clock, 100 MHz
``scan_en``            in         1 for shift, 0 for capture
``scan_in[15:0]``      in         scan data, one chain each; also forced in capture
``scan_out[15:0]``     out        scan data, one chain each; strobed in capture
``rst_n``              in         held at 1 in shift, forced by the pattern in capture
other inputs           in         held at 0 in shift, forced by the pattern in capture
other outputs          out        strobed by the pattern in capture
=====================  =========  =================================================

Chains
------

The 16 chains hold 5,707 flip-flops in every layout. Chains 0 to 10 hold 357
and chains 11 to 15 hold 356. The kit's scan flip-flop stores the complement
of its input and has only ``QN``, so every cell inverts. A chain of 357 thus
inverts between ``scan_in`` and ``scan_out`` and a chain of 356 does not.
The STIL file lists the cells of each chain from ``scan_in`` to ``scan_out``,
with ``!`` before each inverting cell. The spare flip-flops (31 in release 1.6
and the 1 GHz grade, 27 in the compact derivative) are on no chain and
drive nothing.

Protocol
--------

Shift and capture run at 100 MHz. Inputs change at the start of each 10 ns
cycle, outputs are strobed at 4 ns and ``clk`` rises at 5 ns and falls at 9 ns.

1. Load and unload: ``scan_en`` at 1 for 357 cycles, one ``clk`` pulse each.
   A chain of 356 takes a leading 0 and is not compared in its last cycle.
2. Capture: one cycle with ``scan_en`` at 0, the inputs forced, the outputs
   strobed and one ``clk`` pulse. A memory pattern has three such cycles in a
   row.
3. The chain test comes first and each load overlaps the previous unload.

With ``scan_en`` at 1 every clock gate is open, so every flip-flop shifts.
In capture a gated flip-flop captures only when its gate's functional enable
is 1. ``rst_n`` is synchronous and the patterns use it as a data input. The
SRAMs are clocked during shift and may be written with the chains' contents.

Pattern files
-------------

``make patterns LAYOUT=...`` writes ``build/patterns/<layout>/dsu.stil``
(IEEE 1450), with the coverage report and the fault list beside it. The
files are built, not committed, and their pattern counts and checksums are
in the run record (runs/test.rst).

Coverage and test time
----------------------

The coverage and test time of each layout's patterns are given in the
following table (``make patterns`` in release run 42). Test time counts
every shift and capture cycle at 100 MHz.

================================  ===============  ===============  ===============
Figure                            Release 1.6      Compact          1 GHz grade
================================  ===============  ===============  ===============
Faults, uncollapsed               282,874          281,972          282,528
Detected in capture (DS)          225,146          225,110          226,682
Detected by the chain test        32,230           31,891           31,566
Undetectable (TI, UU, UR)         20,680           20,390           19,663
Not detected (AU)                 4,818            4,581            4,617
Test coverage (target 98.0 %)     98.16 %          98.25 %          98.24 %
Fault coverage                    90.99 %          91.14 %          91.41 %
Patterns, single capture          1,469            1,537            1,381
Memory patterns, three captures   425              436              432
Test cycles                       679,973          708,277          650,989
Test time at 100 MHz              6.80 ms          7.08 ms          6.51 ms
================================  ===============  ===============  ===============

Each STIL file is 27 to 29 MB. A chip that tests its sixteen copies one
after another needs sixteen times the test time, and one that shares the
scan inputs between copies needs the copies' patterns merged, which the
project does not do.

What the patterns do not test
-----------------------------

The patterns test stuck-at faults of the standard cells only. They do not
test the SRAM arrays, since the macro has no memory built-in self-test, nor
delay faults, since no transition pattern is generated. Of release 1.6's
faults, 4,818 have no test. Most lie in the packer (1,818) and the
alignment units (1,250), behind SRAM read data that the memory patterns'
search could not bring to a known value. Every undetected fault is listed
with its unit and class in the layout's fault list beside its STIL file.

Known limits
============

The limits that the chip team must allow for are listed in the following
table.

============================================  ===================================================
Limit                                         Consequence
============================================  ===================================================
The SRAM macro has a typical timing view      SRAM timing and power are estimates. Sign-off
only                                          derates the view by 10%, also for hold at FF.
SRAM power is an assumed 3 mW                 The static drop near the SRAMs and the macro power
                                              are estimates, at both grades.
SRAM read data are valid for one cycle only   Every held word is read again in each cycle, and
                                              the bench's model of the memory spoils the data
                                              after an edge with the read enable low. Release
                                              1.1 relies on held data, and release 1.2 can
                                              overwrite a line that waits for the store
                                              register at a full result buffer (design review,
                                              G1); neither may be used. The macro's read
                                              behaviour beyond that is known only from the
                                              kit's behavioural model.
A read and a write of one SRAM address at     The SRAMs see such collisions only where the read
one edge                                      word is not used: the stream SRAMs at a read
                                              window's tail or in a freeze, the result SRAMs
                                              while an empty beat waits (design review, K2).
                                              The design assumes that the write is not spoiled
                                              by them, as the bench's model behaves.
16 lanes is the only supported size           The rates and latencies hold for ``LANES`` = 16.
MUL takes operands of up to 15 digits         Longer products and decimal divide are left to
                                              software.
Zoned operations have no rate target          An operation of n words takes n + 1 read slots
                                              and, like EDIT, starts only on an idle unit.
The block's IR drop assumes a feed at every   Sign-off feeds each rail over its M9 pins and
M9 strap                                      reads 0.53% at 900 MHz (workspace run 41g). Fed
                                              only where a chip grid with straps 45.6 um apart
                                              crosses them (``make ir-chipfeed``, release run
                                              42), the drop is 1.09%, within the macro's share
                                              of 2.0%.
Hold at FF is +9.6 ps (workspace run 41g)     Hold inside a block can read a few picoseconds
                                              worse in a flat timing of the chip. The ECO aims
                                              at 10 ps for that, and sign-off reads 0.4 ps
                                              less on release 1.6's layout.
The SRAM arrays have no built-in self-test    The scan patterns do not test the memory cells.
                                              A memory built-in self-test is a later release's
                                              work.
No transition-delay patterns                  Delay faults are not tested. The patterns are
                                              stuck-at only, at 100 MHz.
============================================  ===================================================
