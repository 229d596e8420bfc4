.. ----------------------------------------------------------------------
.. top-9.rst
.. Rebuild with the ring, replay and latency mends
.. ----------------------------------------------------------------------

=====================================================
top-9: rebuild with the ring, replay and latency mends
=====================================================

1 Changes
=========

One RTL change mends the ring node, the replay timer and the
first-word latency of groups with several classes, and the replay and
initialization rules were mended with it. Every level was built again
from an empty build folder.

====================================  ===========  ==========================================
Change                                Level        Covering runs
====================================  ===========  ==========================================
Ring node busy for 10 ring_clk        top          ``ring_spacing``, ``ring_cut``
cycles from a reserved header, reads
launched at their last hop
Replay repeat counted at the pins,    slice        ``replay_window``, ``errors``
at ``R + 70`` unless group ``E``
ended by ``R + 64``
Closing transfers, probes and the     rules only   ``replay_late``, ``window_loss``,
40-cycle resend bound                              ``reset_midgroup``, message model
Every needed class requested at       slice        ``latency_classes``, ``latency_groups``,
once, in stream order (rule R13)                   ``grant_ahead``, ``grant_ahead_all``,
                                                   message model
Read admission by full words, and     slice,       ``latency_spread``, ``latency_groups``
refill rules, at ``CLASS_ENTRIES`` 1  queue        and ``single1`` at ``CLASS_ENTRIES`` 1
====================================  ===========  ==========================================

The changes at ``CLASS_ENTRIES`` 1 sit under generate conditions. At
``CLASS_ENTRIES`` 3 both partitions synthesized to netlists equal byte
for byte to those before them, so the queue partition's layout is the
one built from its unchanged netlist in the same build folder.

2 Slice layout
==============

The slice took four builds before its detailed route closed. The table
gives the figures that decided each step, at the slow corner.

==========================  ====================  ==========================  =======================================
Build                       Worst path            Figure                      Fix that followed
==========================  ====================  ==========================  =======================================
1                           held entry select     groute -122.3 ps            select by entry number, prefix OR of
                            (64-stage chain)                                  log depth for the next entry
2                           released headers      4,470 router violations     released headers counted by class,
                            gathered again        after two starts            not gathered from the 64 entries
3                           read admission sum    place -63.1 ps              full-word admission at
                                                                              ``CLASS_ENTRIES`` 1 only
4                           north pin band        150 to 300 violations,      trials below
                                                  no gain in two calls
==========================  ====================  ==========================  =======================================

In build 4 the router's violations stayed at x = 20 to 40 um, y = 140
to 160 um, over the class output queues and the word sender's
multiplexers next to the ``sq_data`` pins. Cell density there was 65%,
no higher than elsewhere, so the demand came from the wide multiplexers.
The trials below started from build 4's floorplan.

=====  =================================================  ===========================  ===========  =================================
Trial  Placement                                          Tracks over 115% (groute)    Groute WNS   Result
=====  =================================================  ===========================  ===========  =================================
4      timing-driven, density 0.70                        3,807                        -27.7 ps     150 to 300 violations, stopped
B      as 4 with -routability_driven                      3,807                        -27.7 ps     same placement as 4
C      partial blockage of 55% over the pin band          -                            -            legal placement failed, 39 cells
D      routability-driven to an RC target of 1.1          2,548                        -35.7 ps     stopped at the 35 ps floor
E      density 0.68                                       1,410                        -67.8 ps     stopped at the floor
F      D, floor 40 ps                                     2,548                        -35.7 ps     20 to 150 violations, stopped
G      RC target 1.15                                     4,771                        -28.8 ps     not routed
H      D, a free site beside each register of the class   1,455                        -25.5 ps     0 violations in one call
       output queues and the word sender
=====  =================================================  ===========================  ===========  =================================

Trial H became the flow. It ran with the floor of 40 ps left from trial
F, and its global route slack of -25.5 ps is inside the 35 ps floor
that the flow keeps, so the committed flow builds the same database.
The slice's final figures in the flow are 0 router violations, -12.1 ps
of setup at ``sq_request_class[1]`` and +11.9 ps of hold, and 2,574
hold buffers at the clock stage (2.16% of cell area).
