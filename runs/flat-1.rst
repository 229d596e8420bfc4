.. ----------------------------------------------------------------------
.. flat-1.rst
.. Fabric output slack, views against flat timing
.. ----------------------------------------------------------------------

==================================================
flat-1: fabric output slack, views against flat
==================================================

1 Paths compared
================

The worst flat setup path at SS in functional mode runs from the queue
register g_lane[6].u_lane.g_class[3].output_word[42] through the
queue's output buffer and three hold buffers of the top (hold34986,
hold36595, hold32482) to fab3_data[426]. It was timed three ways on
the parasitics of runs top-6 and signoff-5:

- flat, in the layout tool, by scripts/flat_load.tcl with the top's
  functional constraints (as flat timing runs it)
- the top on the queue's and the slice's slow Liberty views, in the
  layout tool, with the same netlist, SPEF and constraints
- the same view session in OpenSTA (sta), which is the timer of the
  sign-off command

The table below gives the terms of the three reports.

=================================  =============  =============  =============
Term (ps)                          Views, sta     Views, layout  Flat, layout
                                                  tool           tool
=================================  =============  =============  =============
Clock at the queue's clk pin       225.07         225.07         225.60
Queue, clk pin to port             468.04         468.03         470.51
Top hold buffers and wire          114.48         114.64         114.38
Data arrival                       807.59         807.74         810.49
Reference pin of the budget        g_station[0]   g_station[3]   u_slice2 word
                                   data_out[234]  data_out[327]  [272]
Reference arrival taken            546.84 (late)  471.23         494.93
                                                  (early)        (early)
Reconvergence credit               0.00           14.03          14.03
Required time                      845.84         784.26         807.96
Slack                              +38.25         -23.48         -2.53
=================================  =============  =============  =============

The sign-off run of the top read +38.7 ps at this port, against
sign-off's own reference g_station[2].u_sq_station.data_out[232]
(510.1 ps midpoint), which agrees with the OpenSTA column.

2 Cause
=======

The queue's view is right. Its clock-to-output arc at the top's clock
slew (82.8 ps) and load (2.96 fF) gives 468.0 ps, 2.5 ps under the
flat path. The output load, slew, derates and internal clock latency
of the view account for no more than that.

The whole gap lies in the required time, in the clock arrival that the
port budget counts from. The constraints give every port budget as
``-reference_pin`` on the register nearest the mean clock arrival. Two
terms differ.

1. The two timers read a reference pin differently. OpenSTA times
   setup against the late arrival at the reference pin and hold
   against the early one, with no reconvergence credit. The layout
   tool takes the early arrival for setup and the late one for hold
   and gives the credit of the shared tree. At SS with 5% OCV the
   reference's early and late arrivals lie 74.4 ps apart, so the
   readings differ by 61.6 ps on this port. Neither is the mean that
   the budget is meant to count from: OpenSTA lies 37 ps beyond it on
   both checks, the layout tool 23 ps inside it.
2. In a flat session the helper that picks the reference pin sees the
   partitions' registers as well. Their mean lies 24.7 ps later than
   that of the top's own registers (534.8 against 510.1 ps at SS), so
   flat timing counts the top's budgets from a later clock than the
   top's own timing does.

The OpenSTA reading of +38.3 ps, less the 61.6 ps of the first term,
plus the 23.7 ps of the second and less the 2.9 ps by which the flat
path arrives later, gives the flat -2.5 ps. Hold
shows the same split. Sign-off reads +126.8 ps at fab3_data[426] at FF
and flat timing +62.3 ps.

The top gives 114 ps of this path to three hold buffers, where the
budgets had left the top about 30 ps between the queue's pin and the
port (420 ps in the queue against 390 ps at the top). 1,977 of the
fabric outputs end in a hold buffer. Their worst flat hold slack at FF
is +31.5 ps (fab0_data[34]), and fab3_data[426] keeps +62.3 ps with
46 ps of hold buffers in it.

3 Tie cells without parasitics
==============================

The five unannotated drivers are one TIELOx1 in each partition copy,
listed in the following table.

==============  =============  =========  =======================
Partition       Cell           Net        Loads after the round
==============  =============  =========  =======================
rxdl_slice x4   _079317_ (L)   _047048_   none
rxdl_queue      _079989_ (L)   _051379_   none
==============  =============  =========  =======================

Up to the route stage each tie drove eight BUFx2 cells whose outputs
were unconnected (_079319_ to _079326_ in the slice, _079991_ to
_079998_ in the queue). The registers that synthesis had tied to it had
been given tie cells of their own at placement. The partitions' change-order round
removes buffers that drive nothing and walks up to the cells that fed
them, but only buffers and inverters. It therefore removed the eight
buffers and left the tie cell on a net with its driver alone. The
router gave that net no wire, and the extraction writes no net without
a wire, so the SPEF holds the name but no D_NET. Netlist and SPEF
names agree, and the SPEF mapping of every partition copy is right
(no other driver is unannotated).

The fix lies in the round's dead-cell removal, which must also take a
tie cell that drives nothing. It takes a rebuild of both partitions.

4 Fix
=====

The flat load now leaves the thread count to the layout tool's command
line, so a session keeps to its -threads (it had set 4). Nothing else
in the flat scripts was wrong in the sense of a wrong file or
mapping. The two timing terms of section 2 need changes outside them:

- The port budgets should be read alike by both timers. While they are
  given with a reference pin, sign-off's reading of the port setup is
  37 ps above the mean and stands as an open item on the timer, and
  flat timing is the check that stands in for it.
- Flat timing must count the top's budgets from the top's own
  registers. The helper picks its pin from every register of the
  session, and a flat script can only change that by replacing the
  helper's choice, which was not done.
- The fabric outputs need their hold buffers trimmed where hold at FF
  keeps its margin. With the top's own reference, the port misses
  setup at SS by about 26 ps (estimate from the terms above), and the
  three buffers on it cost 114 ps.

5 Figures
=========

Flat timing before any rebuild, on the parasitics of runs top-6 and
signoff-5, gave the figures below. Each session took 21 to 24 s at two
threads and 1.95 GB.

======  ======  =========  =========  ========  ========  ===========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Unannotated
======  ======  =========  =========  ========  ========  ===========
func    slow    -2.5       -37.9      +23.9     0.0       5
func    fast    +126.1     0.0        +9.2      0.0       5
shift   slow    +4,797.6   0.0        +23.9     0.0       5
shift   fast    +5,331.7   0.0        +9.2      0.0       5
======  ======  =========  =========  ========  ========  ===========

The clock figures script read an insertion of 616.6 ps, a skew of
80.1 ps across the design and a tap window of 2.6 ps, and failed on
the same five drivers. The failing cases of both scripts
(tests/cases/flat_bad*) still failed as expected after the change.

No figure after a fix was made, since every fix above needs a rebuild
or a change in the constraints or the flow. The view session in
OpenSTA was run once at SS in functional mode only. The shift mode
and the fast corner were not compared between views and flat.
