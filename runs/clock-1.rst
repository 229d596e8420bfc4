.. ----------------------------------------------------------------------
.. clock-1.rst
.. First partition clock trees, gates at the root
.. ----------------------------------------------------------------------

=======================================
clock-1: first trees, gates at the root
=======================================

1 Result
========

The first trees were built with RVT buffers and the stock settings of
the tree builder, one corner loaded. The arrivals below were measured
on the clock stage databases, at the slow corner, midway between the
early and late arrival of each pin.

==========  ====================  =============  ===================
Level       Registers (ps)        Macros (ps)    Clock gates (ps)
==========  ====================  =============  ===================
rxdl_slice  353.5 to 366.3        358.3 to 370.1  140.3 to 266.9
rxdl_queue  481.9 to 497.3        484.9 to 497.1  376.4 to 428.6
==========  ====================  =============  ===================

The queue partition's worst path ran into a clock gate enable.

.. code-block:: text

   clock: worst slack -125.9 ps, total negative slack -31479.6 ps
   The worst path runs from rst to g_lane\[4\].u_lane.g_class\[0\].g_entry\[0\].u_entry_gate.u_icg/ENA

2 Diagnosis
===========

Every gate was an ICGx1, which can drive no register group, so the
builder put a buffer tree below each gate and fed the gate that much
earlier. An enable launched at the register leaves then lost 60 to
170 ps of its cycle. The register files were balanced to the register
mean with no lead. The 14-level RVT tree of the queue partition gave a
latency near 500 ps, whose 5% derates alone spread early and late
arrivals by about 50 ps.

3 Fix
=====

The tree is built from LVT buffers, and the builder may size the gates
in RVT and LVT, so that most gates drive their own registers and sit at
the level of the leaf buffers. The register file clock pins are taken
off the clock before the tree and put on buffers of their own after
it (run clock-2).
