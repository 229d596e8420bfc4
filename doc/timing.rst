.. ----------------------------------------------------------------------
.. timing.rst
.. Partition port budgets and their derivation
.. ----------------------------------------------------------------------

=========================
Partition timing budgets
=========================

1 Design
========

Both partitions are timed at the core clock period of 709 ps in
functional mode and 10 ns in scan shift mode, with a setup uncertainty
of 20 ps, a hold uncertainty of 8 ps and derates of 5% early and late on
cells and nets. The register files have a typical view only and are
derated by 10%. Every port delay counts from the mean clock arrival at
the partition's own registers, as the top's budgets do, so that a
partition budget and the top's share of the same path add up to one
period once the uncertainty is taken off.

A partition port meets the top in one of three ways. A PCS input or a
fabric port passes only the top's port buffer and the wire across the
6 um margin between the top's pin and the partition's edge. Every other
port crosses one hop between a partition register and a top register:
a station register on an ``sq`` or ``qs`` bus, the west column
register of a ``tx`` output, the ring node's counters for an ``evt``
output, or the last stage of the reset distribution for ``rst``.

2 Top budgets
=============

The budgets below are the specification's, at the top's pins in
functional mode.

=====================  =========  ===========
Ports                  Input      Output
=====================  =========  ===========
``pcsN_*``             250 ps
``fabC_credit``        250 ps
``fabC_*`` outputs                390 ps
``txN_*``                         320 ps
=====================  =========  ===========

3 Shares of a path
==================

The estimates below set the top's share of each kind of path at the
slow corner.

==========================================  ========  ==================================
Item                                        Value     Basis
==========================================  ========  ==================================
Port buffer and margin wire                 30 ps     BUFx2 and up to 10 um on M5
Repeated wire on M6 or M7                   45 ps     per 100 um
Longest hop wire                            400 um    slice 0 to lane 8 of the queue
Register clock to output                    60 ps     DFFHQNx1 at SS with derate
Register setup                              25 ps
Skew between partition and top registers    60 ps     two tap-to-sink spreads of 30 ps
Counter increment and saturation            150 ps    32-bit counter of the ring node
==========================================  ========  ==================================

A hop has a long side and a short side. The long wire is put on the
side of the hop that starts at a bare register, and the top register
stands next to the pins of the side that has logic behind its port. The
``sq`` stations therefore stand at the queue partition's south pins,
lane k under lane k, and the ``qs`` stations at the slices' north pins.

The long side gives the top 180 ps of wire, 25 ps of setup and 60 ps of
skew, or 265 ps, and the partition 130 ps for its register, output
buffer and wire to the edge. Of the 689 ps that remain after the
uncertainty, the partition is held to 189 ps and the top is given
500 ps. The short side gives the top 60 ps of clock to output, 60 ps of
skew and 30 ps of buffer and wire, or 150 ps, and leaves the partition
539 ps, which the reset and the queue controls need for their trees to
every clock gate of the partition.

The ``evt`` outputs feed the ring node's counters, with the increment
between the pin and the counter register. A slice's events cross up to
400 um to the top's east column, which takes 180 ps of wire, 150 ps of
increment, 25 ps of setup and 60 ps of skew, or 415 ps, within the long
side's 500 ps. The queue partition's east edge lies beside that column,
so its events need only 30 ps of wire, or 265 ps in all, and are given
an output delay of 300 ps. The queue drives them from the class ports'
valid registers, which stand in the middle of the partition.

4 Partition budgets
===================

The budgets that follow from sections 2 and 3 are given in the table
below. They are set in the partitions' functional SDC and in their
sign-off configurations. Every ``-min`` delay is 0.

=================  ============================  =========  ===========  ===================
Partition          Ports                         Input      Output       Derivation
=================  ============================  =========  ===========  ===================
rxdl_slice         ``pcs_*``                     280 ps                  250 + 30
rxdl_slice         ``tx_*``                                 500 ps       long side
rxdl_slice         ``sq_*``                                 500 ps       long side
rxdl_slice         ``qs_*``                      150 ps                  short side
rxdl_slice         ``evt_*``, ``scan_out*``                 500 ps       long side
rxdl_slice         ``rst``, ``scan_in*``         150 ps                  short side
rxdl_queue         ``fabC_*`` outputs                       420 ps       390 + 30
rxdl_queue         ``fabC_credit``               280 ps                  250 + 30
rxdl_queue         ``sqN_*``                     150 ps                  short side
rxdl_queue         ``qsN_*``                                500 ps       long side
rxdl_queue         ``evt_*``                                300 ps       short top wire
rxdl_queue         ``scan_out*``                            500 ps       long side
rxdl_queue         ``rst``, ``scan_in*``         150 ps                  short side
=================  ============================  =========  ===========  ===================

The ``tx`` outputs are registered again in the top's west column, so
the top's own budget of 320 ps applies only from that register to the
pin, and the partition sees the long side of the hop to it.

4.1 As-built slack
------------------

The worst slack through each boundary of the routed design is given
below, timed flat on the three levels' netlists with the sign-off
parasitics of run top-11 and the top's functional constraints (``make
boundary-slack``). Setup is read at SS and hold at FF. Figures through
the register files rest on their typical-only model and are estimates.

==============================  ======  ===========  ==========
Boundary                        Pins    Setup, SS    Hold, FF
==============================  ======  ===========  ==========
PCS into the slices             2,084   19.5 ps      45.7 ps
Slices to the stations          2,460   8.5 ps       22.0 ps
Stations into the queue         2,460   23.9 ps      8.5 ps
Queue to the stations           80      66.0 ps      72.7 ps
Stations into the slices        80      52.4 ps      40.3 ps
Slices to the tx registers      388     41.4 ps      30.8 ps
Queue to the fabric             2,384   36.9 ps      25.2 ps
Fabric credits into the queue   4       25.0 ps      51.8 ps
Event outputs to the ring       28      69.6 ps      60.4 ps
==============================  ======  ===========  ==========

The slices' hops to the stations are the tightest boundary at the slow
corner, 8.5 ps into ``g_station[3]``, and hold into the queue is the
tightest at the fast corner.

5 Scan shift mode
=================

Every top port has 40% of the 10 ns shift period. The partitions add
500 ps for the top's wire between its east pins and theirs, so every
partition port has 4500 ps (45%) in shift mode, with the scan enable
held at 1.

6 Clock tree
============

Each partition's tree is built from LVT buffers on estimates of M5
wire, and the builder may size the clock gates, so that most gates
drive their own registers from the level of the leaf buffers. The
register file clock pins are taken off the clock before the tree, and
each register file is then given a buffer of its own, fed one or two
levels above the register leaves so that it leads the register mean by
10 to 30 ps. The slice is padded at its root to the queue partition's
insertion delay, which is the longer of the two. After the tree the
chains are stitched again in leaf order, and the constraints are read
again so that the port budgets count from the mean register arrival.
Hold is repaired with the slow and fast corners loaded and a margin of
12 ps, which covers the 4 to 6 ps that flat timing loses against a
partition timed alone. The change-order round after routing reads the
extracted wires and keeps 8 ps. A register file whose nearby clock nets
all lead by more than 30 ps gets delay buffers ahead of its own clock
buffer (run route-3).

The figures below are those of run clock-3 at the slow corner, on
placement estimates, midway between early and late arrival.

======================================  ==============  ==============
Figure                                  rxdl_slice      rxdl_queue
======================================  ==============  ==============
Register leaves, clock pin to sink      308 to 326 ps   350 to 372 ps
Register file lead on register mean     1 to 19 ps      -6 to 52 ps
Clock gates ahead of register mean      56 to 166 ps    19 to 84 ps
Hold buffers, share of cell area        2.11%           5.72%
Hold buffers at register file inputs    0.05%           0.10%
======================================  ==============  ==============

The queue partition's insertion delay of 357 ps lies above the planned
300 ps, and some of its register files lead by more than 30 ps. Both
are open. The slice's gates drive register groups of several hundred
flops through trees of their own and so stand well ahead of the
leaves, which its enables meet with slack.

7 Exceptions
============

The constraints hold the exceptions below, each with its reason beside
it in the constraint file.

==============================  ======  ===================================================
Exception                       Level   Reason
==============================  ======  ===================================================
Maximum delay of one core       top     Crossings between ``clk`` and ``ring_clk`` pass
period, no hold check                   through synchronizers, and a request and its data
                                        must arrive within one cycle of each other.
Maximum delay of one core       top     The resets assert asynchronously at their
period from the reset ports,            synchronizers.
no hold check
No setup check from             top     The partitions' timing views keep the setup arcs of
``scan_in[0]`` to                       their scan inputs although ``scan_en`` is held at 0
``scan_in[39]`` in mode                 in this mode. The equivalence proof of each final
``func``                                netlist against the RTL, which reads no scan input,
                                        holds ``scan_en`` at 0.
==============================  ======  ===================================================
