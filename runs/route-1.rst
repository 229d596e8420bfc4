.. ----------------------------------------------------------------------
.. route-1.rst
.. First detailed routes of both partitions
.. ----------------------------------------------------------------------

=====================================
route-1: partitions routed in detail
=====================================

1 Register file pins
====================

The first detailed route of the queue partition left 3,899 violations,
2,547 of them within 0.15 um of a register file's pin edge: M4 spacing,
end-of-line keep-out and M4 shorts against the files' own VDD and VSS
rails. The register files put each 24 nm M4 pin 24 nm from the start of
their 96 nm supply rails, which the rules keep 72 nm from any other
metal. Every pin was reached by a via from an M5 track that ran through
it, and the router stretched the via pad toward the rails for its area:

.. code-block:: text

   NEW M4 ( 21190 17340 ) RECT ( 1 -12 51 12 )     pad to x = 21.241, rails from 21.226
   violation type: Short  srcs: net:_023967_ net:VSS  (21.2260, 17.3280) - (21.2410, 17.3520) on M4

Snapping the files' origins to the M4 track grid alone left 3,525. Two
router settings tried on the same database (off-track wires, vias kept
inside pins) left 3,389 each. Moving each file by at most 24 nm, so that
its pin edge lies midway between two M5 tracks, left 148 on the same
global routes, none of them shorts at the pins: every pin is then
reached by M4 from the channel. The floorplans now place the files so.

2 Repeated calls
================

The router ends a call after a few rounds once it judges that the call
will not close, and a further call goes on from its wires. The route
stage now repeats calls until two in a row gain nothing. Queue bus pins
keep three tracks apart, since at one track a lane's 256 pins gathered
in front of its channel mouths.

The table gives the violations left after each call of the final runs.

=====  =============  =============
Call   Slice          Queue
=====  =============  =============
1      0              520
2      -              398
3      -              398
4      -              66
5      -              57
=====  =============  =============

The slice's single call took 13.5 minutes, the queue's calls 20 to 80
seconds each. The queue's last violations lie at the boundary of lanes 7
and 8, in the bands above and below the file row, and were not yet
analysed further.

3 Repair on the routed database
===============================

The first change-order round on the routed slice repaired a 0.8 ps
setup miss by resizing every cell of the block, and 26,017 nets went
back to the router, which then left 19 violations and shorts that
stopped extraction. Setup repair now changes a few cells at a time: the
same round touched 1,367 nets (74 hold buffers at register file inputs)
and routed clean.

=============================  ==============  ==============
Figure (slow corner)           Slice           Queue
=============================  ==============  ==============
Setup before the round         -0.8 ps         +22.8 ps
Hold before the round          -21.1 ps        not recorded
Nets routed again              1,367           180
Router violations after        0               see runs table
=============================  ==============  ==============

The slice's hold misses were all at register file data inputs, which
the typical-only view holds to 50 ps at every corner, so these figures
are estimates.

4 Sign-off
==========

Run signoff-1 ran the sign-off command whole on both routed partitions.
The slice passed 24 checks (DRC, LVS, slack at +13.0 ps setup and
+1.2 ps hold, clocks, gate simulation and equivalence among them) and
failed on its static drop (1.30% VDD, 1.26% VSS against 1.0%, an
estimate on the register files' 2 mW), on one unbuffered scan output
and on the missing run record. The queue partition passed 25 checks
(slack +23.1 ps setup, +11.0 ps hold, IR drop within 1.0%) and failed
on three slew pins, its unread slot-0 marks and the run record. The
slice's first layout stream failed LVS on every cell until the stream
read the cell views. The slice was signed off on the database before
its change-order round buffered its scan output, and the queue before
that round's port rule was narrowed to bare ports.
