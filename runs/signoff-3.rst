.. ----------------------------------------------------------------------
.. signoff-3.rst
.. Whole sign-off runs of the partitions of run route-3
.. ----------------------------------------------------------------------

===============================================
signoff-3: partitions of route-3 signed off
===============================================

1 Runs
======

Both partitions of run route-3 ran whole through the sign-off command,
with 4 threads each. The table compares them with run signoff-2.

==========================  ===================  ===================
Figure                      signoff-2            signoff-3
==========================  ===================  ===================
Slice setup, SS             +12.5 ps             +11.4 ps
Slice hold                  +2.0 ps              +11.9 ps
Slice IR drop               1.30% VDD            1.30% VDD, 1.26% VSS
Slice DRC                   pass                 1 marker, V0.M1.AUX.3
Slice mutants               24 of 30             24 of 30
Slice checks passed         24                   24
Queue setup, SS             +23.4 ps             +23.4 ps
Queue hold                  +11.0 ps             +11.0 ps
Queue IR drop               0.44%                0.44% VDD, 0.34% VSS
Queue slew at SS            1 pin, 0.337 ns      pass
Queue mutants               29 of 30             29 of 30
Queue checks passed         26                   26
==========================  ===================  ===================

.. code-block:: text

   SIGNOFF FAIL rxdl_slice (not signed off): 24 passed; failed: drc; open: mutants, ir, record
   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
        perpendicular to the M1 length' at (65.64, 92.75) in rxdl_slice; stock blocks have none
   SIGNOFF FAIL rxdl_queue (not signed off): 26 passed; failed: electrical; open: record
   fail pending/slew/*: nothing fails under the pending row rxdl_queue:electrical:slew/*

2 Diagnosis
===========

The queue's one failure is its pending slew row, which no longer fails
and has been removed. The repair round now reads the extracted wires.

The slice's DRC marker lies where an INVx1 and an AO22x1 abut. The
router's M1 landing of a via onto the AO22x1's pin joins the cell's own
M1 beside one of its V0 cuts, so that cut is no longer as wide as its
M1. The deck ran on 39 of the slice's 192 windows, so the die may hold
more such markers. No change order for it was written in this run, and
it is listed in signoff/pending.

The slice's drop and mutant score stand as before (runs groute-3 and
mutants-1).
