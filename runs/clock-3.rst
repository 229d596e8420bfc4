.. ----------------------------------------------------------------------
.. clock-3.rst
.. Chains stitched in leaf order after the tree
.. ----------------------------------------------------------------------

=============================================
clock-3: chains in leaf order after the tree
=============================================

1 Result
========

The figures below come from the clock stage reports (clock.rpt,
hold.rpt and timing.rpt) at the slow corner.

======================================  ==============  ==============
Figure                                  rxdl_slice      rxdl_queue
======================================  ==============  ==============
Buffers ahead of the root               2               0
Register leaves (ps)                    308.0 to 326.1  349.8 to 371.9
Register file clock pins (ps)           294.6 to 311.8  305.2 to 363.7
Clock gates (ps)                        146.6 to 257.2  272.9 to 337.9
Worst setup slack (ps)                  +2.4            -24.5
Hold buffers, share of cell area        2,408 (2.11%)   8,813 (5.72%)
Hold buffers at register file inputs    0.05%           0.10%
======================================  ==============  ==============

2 Diagnosis
===========

Stitching by leaf cut the hold buffers of the slice by three quarters.
The queue partition keeps more, because its 740 gates split its
registers over many small leaf nets, which a chain must still cross.
Some queue register files remain up to 52 ps ahead of the register
mean, beyond the plan's 30 ps, and some 6 ps behind it. Repair after
the tree may still size or move their buffers, which are not kept from
it. The queue tree settles at 357 ps, above the planned 300 ps, and
the slice is padded up to it within the 30 ps of the plan.

3 Open
======

The register file buffers are to be kept from repair, and the queue's
remaining setup misses at the gate enables of lane 0 and the credit
counters go on to global route (run groute-1).

4 Rebuild
=========

The slice was built again from the same scripts after the trial of
groute-1 was taken back, and its databases now hold that build. The
slice RTL had changed in the meantime and was synthesized again (14,784
registers against 14,780), so the figures below differ from the table
above.

======================================  ==============
Figure                                  rxdl_slice
======================================  ==============
Buffers ahead of the root               3
Register leaves (ps)                    309.6 to 332.6
Worst setup slack (ps)                  +2.4
Hold buffers, share of cell area        2,479 (2.14%)
======================================  ==============
