.. =============================================================================
.. spares.rst  Run record: spare cells spread over the rows
.. =============================================================================

==================================
Spare cells spread over the rows
==================================

.. sectnum::

Cause
=====

Release 1.4's metal-only ECO found no spare group within 14 um of the loads
of the sign that it changed, so every structure drove 15 to 30 um of wire
from x1 spares, and each mux on the path cost about 80 ps (run record
"Metal-only ECO with spare cells"). Releases 1.1 to 1.3 held the spares in
six groups of 45, one in each of six units, about 11 um across. The
floorplan check now measures the largest distance from any logic cell to the
nearest free spare of each kind, along x and y between cell centres. On
release 1.3's routed layout (the timing ECO's DEF of the workspace build of
runs 31a and 31b) it reads 54.3 um for the inverter and 59.6 um for the
flip-flop and the OAI22, at cells in the B stream's line logic between its
two memories and beside the A low memory on the north edge::

    spare distance SDFHx1_ASAP7_75t_L      36 free, largest  59.6 um, from the cell at (10.9, 90.0)
    spare distance INVx1_ASAP7_75t_R       48 free, largest  54.3 um, from the cell at (67.6, 84.6)
    spare distance OAI22x1_ASAP7_75t_R     18 free, largest  59.6 um, from the cell at (67.6, 84.6)

Change
======

The spares now stand at places spread over the rows, one spare of each kind
at every place, so that every logic cell has a free spare of each kind within
20 um (Manacor-DSU Specification, section Spare cells, which derives the
distance from the timing ECO's setup margin and the wire that an x2 spare
drives at SS). ``flow/spares.tcl`` lays a staggered lattice of 26 x 20 um
centred on the core, moves a place that falls off the rows to the nearest
row spot, and adds places where a row spot lies farther than 18.5 um from
every place. The kinds are release 1.3's less the OAI22, with the inverter,
NAND2 and AO32 at x2 and the buffer at x4 (``BUFx4f``). Places inside the
register file's fence give their cells to the fence's group. The settings
are ``DSU_SPARE_CELLS``, ``DSU_SPARE_DISTANCE`` and ``DSU_SPARE_PITCH`` in
``flow/config.mk``.

The floorplan check replaced ``spare_groups`` by two checks on the placed and
the routed layout. ``spare_places`` fails where a place holds other kinds
than the plan or a spare is half taken, and counts free and taken spares.
``spare_distance`` fails where the largest distance of any kind exceeds
``DSU_SPARE_DISTANCE``. Each cell's nearest spare is searched among the
spares that can be nearest to some point of the cell's 4 um bin, so the
check takes about 5 seconds on 31,500 cells. Sign-off's fault
``spare_group`` became ``spare_region`` (``tests/faults/spare_region.tcl``),
which removes every spare in the 40 x 40 um south-west corner of the routed
DEF with its tie and tie net.

Runs
====

The runs of this record are development runs in the workspace at four
threads (``make flow-final FLOW_THREADS=4``) on release 1.3's RTL, compared
with release 1.3's layout in the workspace build of runs 31a and 31b.

* Run 32m had a lattice of 32 x 15.5 um and a distance of 18 um with the x4
  buffer ``BUFx4``. It needed 36 places, five of them in pockets, and its
  spares and ties took 54.6 um2, 16 % over release 1.3's 46.9 um2. The
  pockets beside the memories and the keep-out cost four or five places at
  any pitch. The same place search, repeated for pitches of 26 to 44 um by
  12 to 20 um on release 1.3's rows in a scratch script that was not kept,
  needed at least 35 places at 18 um and 31 at 20 um. The distance was set
  at 20 um, which an x2 spare still drives within a quarter of the margin.
* Run 32n, adopted, has the lattice of 26 x 20 um and the distance of 20 um,
  with ``BUFx4f``, which is 13 ps faster than ``BUFx4`` at small loads::

      [INFO FLW-0974] 248 spare cells of 36.6 um2 at 31 places (27 of the lattice), and as many tie cells of 10.8 um2.

  The committed script, whose report and names of variables changed after
  the run, gave run 32n's placed and routed DEFs again byte for byte.

* Run 32p is the timing ECO on sign-off's extraction of run 32n's routed
  layout (``signoff run signoff/dsu_900.toml --only parasitics -D
  layout=base -j 4``, then ``make flow-eco FLOW_THREADS=4``), and run 32q
  sign-off's slack and electrical checks of that layout at the 900 MHz
  grade (``signoff run signoff/dsu_900.toml --only slack -D layout=base_eco
  -j 4 --out build/signoff/spares-slack-900``, and the same with
  ``electrical`` into ``build/signoff/spares-electrical-900``). Both
  passed, electrical with 13 of 13 items.

The figures are given in the following table. Flow figures are the flow's
own final report and global route log, and the ECO's and sign-off's are on
sign-off's extraction at 1.111 ns.

====================================  ===================  ==============  ===================
Figure                                Release 1.3          Run 32m         Run 32n, 32p, 32q
====================================  ===================  ==============  ===================
places of spares                      6 groups             36              31
spares and ties                       540, 46.9 um2        576, 54.6 um2   496, 47.46 um2
largest distance of a kind, routed    54.3 to 59.6 um      16.3 to 17.6    17.4 to 18.3 um
utilization, placed and routed        50.0 %, 51.4 %       50.1, 51.4 %    50.0 %, 51.6 %
standard cells, routed                4,737.7 um2                          4,766.4 um2
clock buffers, hold cells of the      282, 518             316, 662        336, 679
tree step
first global routes, overflow         2,969 tracks on      2,791 on 1,777  2,532 on 1,703
                                      1,841 edges
global route, final                   13 edges over by     8 edges         10 edges
                                      13 tracks, 24.55 %                   by 10, 24.36 %
tightest global route area            89 %                 88 %            85 %
detailed route DRC                    0                    0               0
flow, setup at SS                     +28.6 ps             +29.3 ps        +39.3 ps
flow, hold                            +7.4 ps              +6.1 ps         +8.5 ps
ECO before: setup SS, hold FF         +34.4, +7.3 ps                       +49.4, +5.4 ps
ECO after: setup SS, hold SS, FF      +41.7, +24.8,                        +48.5, +24.7,
                                      +10.2 ps                             +10.5 ps
sign-off, setup SS at 900 MHz         +40.4 ps (run 31)                    +50.1 ps
sign-off, hold FF and SS              +10.2, +24.8 ps                      +10.5, +24.7 ps
sign-off, shift setup and hold        +5,451.6, +10.2 ps                   +5,450.8, +10.5 ps
SLVT share after the ECO              1.7 %                                2.1 %
====================================  ===================  ==============  ===================

The largest distance of run 32n by kind on the routed layout, from ``make
check-floorplan-routed``::

    spare distance SDFHx1_ASAP7_75t_L      31 free, largest  17.7 um, from the cell at (110.5, 1.2)
    spare distance INVx2_ASAP7_75t_R       31 free, largest  17.4 um, from the cell at (93.4, 16.1)
    spare distance BUFx4f_ASAP7_75t_R      31 free, largest  17.4 um, from the cell at (59.2, 1.5)
    spare distance NAND2x2_ASAP7_75t_R     31 free, largest  18.0 um, from the cell at (84.4, 90.0)
    spare distance NOR2x1_ASAP7_75t_R      31 free, largest  17.8 um, from the cell at (85.8, 90.0)
    spare distance AOI21x1_ASAP7_75t_R     31 free, largest  17.8 um, from the cell at (88.7, 11.7)
    spare distance XOR2x2_ASAP7_75t_R      31 free, largest  18.3 um, from the cell at (32.2, 90.0)
    spare distance AO32x2_ASAP7_75t_R      31 free, largest  18.0 um, from the cell at (84.7, 90.0)
    spare_places             pass  31 places, 248 free and 0 taken                  the planned kinds at every place
    spare_distance           pass  largest 18.3 um (XOR2x2_ASAP7_75t_R), 31476 cells every kind within 20.0 um of every cell

Most of the worst cells lie on the northmost and southmost rows, midway
between two lattice places. The spares lie 1.1 um from their place on
average, 1.8 um at the 90th percentile and 4.9 um at most
(``spare_p26_nand2x2_0``, in the narrow pocket between the result high SRAM
and the keep-out). The largest distance stays 1.7 um inside the limit.

The spares take 0.5 um2 more than release 1.3's, and the routed standard
cells 28.7 um2 more, mostly clock buffers (+13.4 um2, 54 more), hold cells
(+9.8 um2) and repair buffers (+12.0 um2), with the same 5,717 clock sinks.
The tree of run 32n has 57.9 ps of skew against 68.8 ps in release 1.3's.
The placement differs wherever the spares differ, and the tree and the
repairs follow it. No single cause was found, and one layout of each was
built, so these differences are within what another placement could give.
The routed utilization stays inside 48 to 52 %.

Global routing has 15 % less overflow on its first routes and ends with 10
edges over their adjusted capacity by one track each, all with free tracks,
against 13 in release 1.3's layout. The tightest area stays at the
corner just below the B high SRAM's south-west corner, now at 85 %. Release 1.3's
groups added about six points of density over 11 x 11 um, where a place of
run 32n adds 1.53 um2 over about 520 um2.

Setup at SS improved by 9.7 ps at sign-off, to +50.1 ps at the 900 MHz
grade. The worst path is now ``cpl_ready`` into ``u_seq.stores_done[4]``.
The worst hold path at FF is ``u_rbuf.st_data[94]`` to ``st_data[105]`` at
+10.5 ps, which the timing ECO holds at its 10 ps margin as before.

Checks seen to fail
===================

The check was seen to fail on three bad inputs, each a scratch copy of a
DEF of run 32n:

* ``tclsh tests/faults/spare_region.tcl`` on the routed DEF removed 32
  spares, their ties and tie nets, and ``make check-floorplan-routed
  ROUTED_DEF=...`` failed with exit status 2::

      spare_region: 64 cells and 32 nets of 32 spares in the south-west corner removed from /tmp/sp/fault/6_final.def
      spare_distance           FAIL  largest 39.2 um (INVx2_ASAP7_75t_R), 31465 cells every kind within 20.0 um of every cell

  The same fault on the placed DEF failed ``spare_distance`` at 46.7 um.
* The placed DEF with the A pin of ``spare_p05_nand2x2_0`` taken off its tie
  net failed both checks::

      spare_places             FAIL  31 places, 247 free and 0 taken; spare_p05_nand2x2_0 half taken

* Release 1.3's placed DEF, whose groups hold the old kinds, failed
  ``spare_places`` by count and ``spare_distance`` with no free
  ``INVx2_ASAP7_75t_R``.

The scan shift simulation of run 32p's netlist (``make sim-scan
NETLIST=build/flow/results/asap7/dsu/base_eco/6_final.v``) traced and
flushed the 16 chains and found the spare flip-flops on none::

    total     5705  of 5705 scan flip-flops, besides 31 spares
    SCAN PASS 16 chains flushed over 1071 shift cycles at 10.0 ns

On run 32n's placed layout, the checks that continuous integration runs
pass: ``make equivalence`` proved the placed netlist equal to the RTL, and
``make early`` passed sign-off's lock, placement, exceptions, constrained
and sdc checks.

Release 1.4's ECO layout, read with release 1.3's settings, gave 261 free
and 9 taken spares and measured the distance over the free ones, so that the
OAI22 moved from 59.6 to 65.5 um once four of the 18 were taken.

Not checked
===========

* Release 1.5's RTL was not in this workspace, so the figures are release
  1.3's RTL on the new spares. The places depend on the rows alone and keep
  their positions with the new RTL, but the distances, timing and overflow
  will move with its placement.
* Only sign-off's parasitics, slack and electrical checks ran, at 900 MHz.
  DRC, LVS, the power and drop checks, the 800 MHz grade, the views, the
  routed equivalence proof and the own simulations other than scan shift
  were not run on this layout.
* The fault ``spare_region`` was run by hand as above, not by sign-off's
  fault runner, which plants the routed layout's faults under the release
  bars only.
* No ECO was made with the new spares. The nearest places to release 1.4's
  sign loads (112, 48 um in release 1.3's layout) lie 13.6 um (AO32) to
  15.5 um (inverter) away in run 32n, so that change would still drive
  about 14 um of wire, though from x2 spares. The spares do not mend that
  ECO's setup, which its RTL timing caused.
* The wire capacitance of 0.152 fF per um is the mean over the routed
  signal nets longer than 5 um of release 1.3's layout in sign-off's SS
  extraction (runs 31a and 31b's workspace), against their lengths in the
  DEF. Nets of one layer or one neighbourhood can differ from it.
* The differences in clock buffers and hold cells between run 32n and
  release 1.3's layout were not traced to a cause.
