.. ----------------------------------------------------------------------
.. place-1.rst
.. First placement of every level at full size
.. ----------------------------------------------------------------------

=======================================
place-1: every level placed at 709 ps
=======================================

1 Result
========

All three levels were synthesized and placed at full size with all 72
register files, at the slow corner with 5% derates and 20 ps of setup
uncertainty, on ideal clocks. The table below gives the figures of the
run. Register file timing rests on their typical-only views, so every
slack here is an estimate.

==========  ===============  ==========  =========  ==========  ===========
Level       Cells (synth)    Placed      Util.      WNS (ps)    TNS (ps)
==========  ===============  ==========  =========  ==========  ===========
rxdl_slice  45,841           52,920      66.6%      +16.5       0.0
rxdl_queue  50,679           62,860      66.6%      -0.2        -0.2
rxdl        11,120           30,797      10.9%      -88.4       -651.5
==========  ===============  ==========  =========  ==========  ===========

The slice count rose to 46,285 cells after the hold buffer's partial
read was added (bench-1). With four slices the block holds about
247,000 synthesized cells against the estimate of 325,000 at
CLASS_ENTRIES 3, so the sizing parameter stays at its planned value of
3 and the planned size is corrected in the specification.

2 Worst paths
=============

The queue partition's one failing endpoint is the class credit update
(``u_credit.freed_count[0]`` to ``owed[3][6]``, about 21 logic levels
of adder chain). The slice's worst path ends at ``sq_data[15]`` from
``u_realign.new_eop_count[10]``.

The top misses on ``scan_out[0..15]`` (worst ``scan_out[2]``,
-88.4 ps). The functional constraints put the 390 ps output budget of
the other ports on the scan outputs, which leaves 299 ps for the
slice's 137 ps to its pin and over 400 um of wire from slices 0 and 1
to the east edge. The second worst is the ``qs`` station hop into
slice 3 (``u_slice3/qs_grant[2]``, -19.7 ps).

3 Open
======

- The top's scan outputs need a register near the east edge or a chain
  that ends there. Neither is done, so the top is 53 ps outside the
  35 ps placement goal.
- The queue's credit adder is to be pipelined before routing.
- Hold was not judged before the clock trees.
