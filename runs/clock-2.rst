.. ----------------------------------------------------------------------
.. clock-2.rst
.. LVT trees with sized gates, register file clocks moved
.. ----------------------------------------------------------------------

=====================================================
clock-2: LVT trees with sized gates, hold over budget
=====================================================

1 Result
========

The tree was built with LVT buffers and sized gates, and hold was
repaired with the slow and fast corners loaded and a margin of 12 ps.
The first attempt put the register file clock pins straight on the
input nets of leaf buffers, and the second gave each register file a
buffer of its own. The table gives both attempts.

==================================  ==============  ==============
Figure                              rxdl_slice      rxdl_queue
==================================  ==============  ==============
Registers, first attempt (ps)       307.9 to 407.2  349.6 to 515.5
Hold buffers, first attempt         10,761 (8.10%)  14,558 (9.12%)
Registers, own buffers (ps)         308.3 to 326.1  349.8 to 372.0
Register file lead on mean (ps)     18.5            51.9
Hold buffers, own buffers           9,297 (6.95%)   11,421 (7.18%)
==================================  ==============  ==============

2 Diagnosis
===========

A register file clock pin loads 25 fF, as much as 40 registers, so a
few register files on one leaf input net slowed its branch by over
150 ps (a BUFx6f drove 216 fF at a slew of 477 ps). Setup repair also
moved the tree in its last steps. With the tree repaired, most hold
buffers still sat on shift paths, because the chains were stitched by
place before the tree and crossed leaf nets at almost every step.

3 Fix
=====

Each register file gets a buffer of its own, setup repair after the
tree skips its last steps, and the chains are stitched again after the
tree so that the flops of one leaf net follow each other (run clock-3).
