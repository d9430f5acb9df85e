.. =============================================================================
.. pin_plan.rst  Run record: release 1.3's pins held by a pin plan
.. =============================================================================

=====================================================
Release 1.3's pins held (development runs 32i to 32k)
=====================================================

.. sectnum::

Cause
=====

The chip routes to release 1.3's LEF, and the next base-layer layout must
drop into the same place with the same pins. Up to release 1.4 the pin hook
only set a region for each interface, and the pin placer chose every place
along its edge anew on each build, so 585 of release 1.3's 608 pin sections
had moved from release 1.2's. A new netlist would have moved them again.

The pins are now an input of the flow. ``make pin-plan`` writes the pin plan
(``flow/pin_plan.csv``) from the LEF of release 1.3's commit (f958f63) with
``scripts/pin_plan.py``: port, direction, edge, layer and rectangle of each
of the 606 signal pins, 166 on M4 on the west edge, 407 on M5 on the north
edge and 33 on M5 on the south edge, the 33 scan ports included. The two
supply pins are the power grid's M9 straps and are not planned. The plan's
header names its command and the checksum of the LEF that it was read from
(sha256 ``5c04a3a4cdfa...``).

The pin hook (``flow/pins.tcl``) now reads the plan, fails on a port that
the plan lacks, a planned port that the design lacks or a changed
direction, places and fixes every port on its rectangle with ``place_pin``,
and fails if any shape then differs from the plan. The flow's pin placer
runs after the hook, finds every pin fixed and places none. The first global
placement, before the hook, still runs without pins as before; the
placement after the hook sees them on their planned places.

Runs
====

Run 32i is ``make flow-final FLOW_THREADS=4`` and ``make eco
FLOW_THREADS=4`` with the pin hook of commit 478d2f8, on release 1.3's RTL.
The pin step's log gives::

    [INFO FLW-0937] 606 pins placed and fixed from .../flow/pin_plan.csv.
    [INFO PPL-0001] Number of available slots 4226
    [INFO PPL-0002] Number of I/O             0

Its routed DEF before and after the timing ECO equals, line for line,
release 1.3's layout as rebuilt by release run 31, except that the 606
signal pins are ``FIXED`` where release 1.3 has ``PLACED``. The synthesized
and final netlists are the same files. The pins of release 1.3 were the
placer's choice for this same netlist, so holding them there changes
nothing, and the flow gave the same layout at 4 threads as at 8.

After the hook's comparisons were rewritten as plain loops (commit
2101d59), ``make flow-clean``, ``make flow-final FLOW_THREADS=4`` and ``make
eco FLOW_THREADS=4`` gave the same two routed DEFs again (sha256
``e6aa979a1e18...`` before the ECO and ``01f40cb04d03...`` after it).

The timing of run 32i and of release 1.3 is given in the following table, at
1.111 ns in the functional mode, from the flow's final report and from the
timing ECO's report on sign-off's extraction of the routed layout.

=========================================  ===========  ===========
Figure                                     Release 1.3  Run 32i
=========================================  ===========  ===========
worst setup slack at finish, SS (flow)     +28.55 ps    +28.55 ps
setup at SS before the ECO                 +34.4 ps     +34.4 ps
hold at SS before the ECO                  +23.4 ps     +23.4 ps
hold at FF before the ECO                  +7.3 ps      +7.3 ps
setup at SS after the ECO                  +41.7 ps     +41.7 ps
hold at SS after the ECO                   +24.8 ps     +24.8 ps
hold at FF after the ECO                   +10.2 ps     +10.2 ps
=========================================  ===========  ===========

``make flow-views FLOW_THREADS=4`` then wrote a LEF with the same checksum
as release 1.3's committed LEF, and ``make pin-plan-check`` printed::

    pin_plan: pass, all 606 pins of build/pin_plan/built.csv equal the plan

Run 32j is ``make release-1-3-layout`` in a fresh clone of commit d089a0c,
alone in its folder and with an empty home folder. It extracted
release 1.3's commit into ``build/release_1_3/source`` and ran that
commit's own ``make flow-final eco FLOW_THREADS=8`` there, in 225 s by the
machine's clock. The routed DEF equals the one of release run 31 byte for
byte (sha256 ``5980f3649625...``). A second call did nothing, and with the
copied DEF removed a third call copied it again without building. The
recipe has stopped on a failed archive since commit fcd1783, which changes
nothing in a build that succeeds.

Run 32k is ``signoff run signoff/dsu_900.toml --only frozen --out
build/signoff/frozen -j 4`` on run 32i's layout, against run 32j's start,
and the same with ``signoff/dsu.toml`` (``build/signoff/frozen-800``). Both
gave::

    PASS  frozen       4 of 4 items passed, 46 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes

``make check-floorplan-routed`` passed its 23 checks on run 32i's routed
layout, and ``make check-floorplan`` on the placed one, with the new
``macro_places`` check among them.

Checks seen failing
===================

Each check was run once on a bad input, made by changing one thing in a copy
of a good file under ``build/``. The inputs and the lines printed are given
in the following table.

==============================  =====================================  =================================================
Check                           Bad input                              Printed
==============================  =====================================  =================================================
``make pin-plan-check``         built LEF, ``cpl_data[10]`` 0.192 um   ``pin_plan: cpl_data[10] y1/y2 54.624 54.648,
                                higher                                 planned 54.432 54.456`` and ``FAIL, 1 of 606``
frozen, 900 MHz grade           routed DEF, ``clk`` one M4 track       ``fail pins: 1 changes: clk (was M4 0.0 29.088
                                (0.048 um) higher                      0.084 29.112, is M4 0.0 29.136 0.084 29.16)``
frozen, 900 MHz grade           routed DEF, ``cpl_data[0]`` and        ``fail pins: 2 changes`` and ``fail pin_order:
                                ``cpl_data[10]`` swapped               2 changes``
frozen, 900 MHz grade           start DEF removed                      ``error run: frozen.start: there is no file``
``check-floorplan-routed``      release 1.3's DEF, result-low SRAM     ``macro_places FAIL u_rbuf.u_sram_low.u_sram at
                                one row (0.27 um) higher               (134.200, 7.182)``
pin hook                        plan without ``st_last``               ``[ERROR FLW-0933] 1 ports are not in ...``
pin hook                        plan with a port ``spare_port``        ``[ERROR FLW-0934] ... names 1 ports that the
                                                                       design lacks``
pin hook                        plan with ``clk`` as an output         ``[ERROR FLW-0935] 1 ports have another
                                                                       direction``
pin hook                        plan with ``clk`` 0.085 um wide        ``[ERROR FLW-0936] 1 pins differ from ...: clk``
==============================  =====================================  =================================================

The sign-off fault ``pin_edge`` found its pin by the status ``PLACED`` and
stopped on run 32i's DEF, whose pins are fixed. It now takes either status,
and on a copy of run 32i's routed DEF it moved ``desc_valid`` to the east
edge, where ``make check-floorplan-routed`` printed ``pin_sides FAIL 1 of
608 misplaced desc_valid``.

The frozen faults were run with ``-D layout=pin_moved`` and ``-D
layout=pin_swapped``, which name a copy of run 32i's routed DEF in a variant
folder of its own. The pin hook's faults were run on the first placement of
release run 31's build, in the layout tool alone.

Open points
===========

The placer put every shape of an even width in database units exactly where
it was asked, an off-track centre and a centre on the die's edge among
them. A pin of odd width (0.085 um) landed one database unit off, which the
hook's last comparison caught. A pin narrower than its layer's width was
refused by the placer with an error of its own.

Run 32i holds release 1.3's RTL, so its cells are release 1.3's. A layout of
new RTL keeps the pins but not the cells, and the frozen check does not
compare cells. The frozen check reads pin shapes and order, not the
placement status, so it passes although the status changed from placed to
fixed.

No full sign-off was run on this layout. The build time of run 32j is the
machine's clock for one build beside other runs.
