.. =============================================================================
.. equivalence.rst  Run record: equivalence of the placed netlist
.. =============================================================================

========================================
Equivalence of the placed netlist
========================================

.. sectnum::

Cause
=====

The placed netlist (scan flip-flops swapped in and stitched, buffers and
sizes from repair, taps left out) is proved against the RTL with
``scan_en`` held at 0 and the scan outputs taken off both designs. The first
job had every x of the RTL bound (``golden_x: free``) and ran out of time
without an answer, on the RTL against the synthesized netlist as much as on
the placed one::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    real 8m48.7s

The reference writer names four places where the RTL has an x, two of them
reads that can pass the end of a vector (``dsu_operand.sv``: ``product_digits``
and ``align_a``, warning SV-276). Synthesis chose a value there, which no
bound x of the RTL can match.

Fix
===

The RTL's authors replaced the two reads by constant slices (commit
"Select product and source words by constant slices"). With that RTL the job
binds every x of the RTL again and closes in seconds. While the reads were
there, letting an x take any value (``golden_x: dont_care``) closed it too;
the job no longer needs that.

=================================  ====================  =======================
Job on the placed netlist          RTL with the reads    RTL after the fix
=================================  ====================  =======================
``golden_x: free``                 no answer, 11.7 min   EQUIVALENT, 12 s
``golden_x: dont_care``            EQUIVALENT, 9.5 s     EQUIVALENT, 12 s
=================================  ====================  =======================

The verdict of the placed netlist::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0; the golden powers up in whatever state serves; ...
    boxes, compared at their pins alone: 6

Seen to fail
============

One XOR2 of the placed netlist was changed to an XNOR2 in a copy of the
inputs. The same job then ends with ``NOT-EQUIVALENT (exit 1)``, naming
``desc_ready`` as the first output that differs.

Open
====

The shift mode (``scan_en`` = 1) is not proved here; the scan chains are
checked for their connections by the floorplan check and for their function
by the shift simulation. The reference writer still finds three places where
the RTL holds an x (``u_edit.g_step[2].digit`` and two constants); the proof
binds them.
