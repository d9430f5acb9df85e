.. =============================================================================
.. port_compare.rst  Run record: port comparison with release 1.5
.. =============================================================================

=================================
Port comparison with release 1.5
=================================

.. sectnum::

Method
======

Release 1.6 must keep every port of release 1.5 cycle for cycle.
``make port-compare`` runs each bench run of the design description on
release 1.5's RTL and on the RTL of the checkout, and compares a trace of
every top-level port between the two. Release 1.5's RTL and its file list
are taken from commit dc5f521 with ``git archive``, and the check fails when
git or that commit is missing. The bench is the locked testbench, unchanged,
with its case files and the SRAM and clock gate models. Both RTLs run at the
900 MHz grade's period (``+period_ns=1.111``) in the four-state simulator,
four runs side by side (``PORT_JOBS``), each cut at the bench's time limit
of 40 s.

Yosys reads the port list of each RTL (``portlist``), and the check fails
when the two lists differ in a name, direction, width or the order. A trace
module is generated from the list (``scripts/port_compare.py``) and bound
into the top with SV ``bind``, so no file of the testbench changes. It
takes every port, inputs, outputs and scan ports, in the step before each
rising clock edge, from the first edge to the end of the run, reset
included. One line a cycle is written, each port in binary, so that every
unknown bit is kept.

A run fails on any of the following:

* a difference between the traces in any cycle (the first is printed with
  its cycle, port and both values),
* traces of unequal length, an empty trace or one without its end line
  (a run that did not finish),
* a bench verdict other than ``BENCH PASS`` on either side,
* a simulator exit other than 0, which includes a failed RTL assertion and
  the time limit.

Unknown bits
============

The traces are compared in four states. An unknown bit (x or z) in the
current RTL where release 1.5 has a known one fails, and so does a change
between x and z. A known bit where release 1.5 has an unknown one fails too,
unless the Manacor-DSU Interface Specification leaves that bit unspecified
in that cycle on both sides. The unspecified bits are given in the following
table, after the sections Design and Store stream.

=============  ======================================================
Port           Unspecified while
=============  ======================================================
``st_data``    ``st_valid`` is 0, or the byte's ``st_mask`` bit is 0
``st_mask``    ``st_valid`` is 0
``st_last``    ``st_valid`` is 0
``cpl_data``   ``cpl_valid`` is 0
=============  ======================================================

Every cycle in which such a bit became known is listed by run and port, with
the first cycle, so that none is accepted silently. Release 1.5's strict
SRAM model returns unknown data after an edge without a read, and a gated
read clock holds the last word read instead. The drain loads its store
register from the result SRAMs for an empty beat as well, whose mask is 0,
so this is expected of the new RTL at ``st_data``.

The unknown bits that reach the ports in release 1.5 over the twelve runs
are given in the following table (run 34c1). Cycle 0 is the edge before the
first reset has been sampled, where every output flop is still unknown.
Apart from cycle 0, every unknown bit is unspecified, and no unknown bit was
seen at ``st_data`` under a mask bit of 1.

==============  ================  ===============  =================
Port            Cycles, open      Cycles, other    Other, last cycle
==============  ================  ===============  =================
``desc_ready``  0                 12               0
``cpl_valid``   0                 12               0
``cpl_data``    1501              12               0
``opa_ready``   0                 12               0
``opb_ready``   0                 12               0
``st_valid``    0                 12               0
``st_data``     17169             12               0
``st_mask``     547               12               0
``st_last``     0                 12               0
==============  ================  ===============  =================

Run on main
===========

Development run 34c1 is ``make port-compare`` on commit baa2919, whose RTL
is release 1.5's, so it must pass trivially. It took 3.9 s of wall time
at four runs side by side. Its cycles are given in the following table.

==============  ========  =======
Run             Cycles    Result
==============  ========  =======
basic           5143      equal
random, 1       4897      equal
random, 2       4611      equal
exceptions      8805      equal
config          1352      equal
offsets         9573      equal
long            3608      equal
order           948       equal
reset           1853      equal
workload        378       equal
stalls          9322      equal
pauses, 3       6969      equal
==============  ========  =======

The last line was::

  port-compare: PASS 12 runs, 57459 cycles

Fault
=====

``tests/faults/desc_ready_late.patch`` makes ``desc_ready`` rise one cycle
late whenever it has been low, as a clock gate that wakes one cycle late
would. Development run 34c2 applied it to a copy of the checkout and ran
``make port-compare`` there (4.2 s). The bench's checks passed in all
twelve runs, and the comparison failed in all twelve::

  basic           5143 cycles  FAIL
                first mismatch at cycle 50, port desc_ready, release 1, current 0
                686 cycles differ
  random_1        4897 cycles  FAIL
                first mismatch at cycle 71, port desc_ready, release 1, current 0
  ...
  port-compare: FAIL 12 of 12 runs (basic, random_1, random_2, exceptions,
  config, offsets, long, order, reset, workload, stalls, pauses_3), 57454
  cycles compared

In random seed 2 the faulted RTL also tripped the result buffer's assertion
``high SRAM read and written at one address`` at 3536.7 ns (cycle 3183),
and the run exited 1. The fault changes only when descriptors are accepted,
which a host could also choose by raising ``desc_valid`` later. The drain's
repeated read at its last address can therefore meet a write to the same
line in release 1.5's RTL under a legal descriptor timing. The read data is
not used in that cycle, and the bench's results stay correct.

The missing commit was also tried (``PORT_RELEASE=0badc0de``), which ends
with ``port-compare: ERROR, no commit 0badc0de in this checkout``. A port
renamed or narrowed in one of the two port lists fails with ``port-compare:
FAIL, the port lists differ``, and the listing names the port.

Weaknesses
==========

The comparison is as strong as the bench's stimulus, and the following was
not checked:

* ``scan_en`` and ``scan_in`` are held at 0 in every run, and ``scan_out``
  is tied to 0 in the RTL, since the chains are stitched after placement.
  Scan shift and capture through a new clock gate are left to the scan
  flush of the layout netlist.
* ``clk`` is traced, but its value before a rising edge is always 0.
* The RTL alone is compared, with zero delays. The period only sets the
  bench's time base: at 1.25 ns (``PORT_PERIOD_NS=1.25``) release 1.5's
  traces were the same byte for byte.
* After the first difference the bench reacts to the changed outputs, so
  later mismatches only count cycles.
* The rule of unspecified bits is typed from the interface specification.
  The script fails when a port that the rule names is missing from the top.
