.. ----------------------------------------------------------------------
.. top-10.rst
.. Rebuild with the class request and arbiter mends
.. ----------------------------------------------------------------------

========================================================
top-10: rebuild with the class request and arbiter mends
========================================================

1 Changes
=========

One RTL change mends the class ports' share under full contention, and
the probe rule of the replay recovery was mended beside it (rules only).
The locked limits now model each register file at 2.0 mW in the power
and drop analysis. Every level was laid out again.

====================================  ===========  ==========================================
Change                                Level        Covering runs
====================================  ===========  ==========================================
A contended class is requested only   slice        ``class_share`` (run bench-2), latency
for the first packet without a                     runs at ``CLASS_ENTRIES`` 3 and 1
grant, found with the same cycle's
grants
The arbiter grants in the cycle in    queue        ``class_share``
which the release arrives
A probe only for a group ahead of     rules only   ``stalled_resend``, message model
the group in progress                              (variant stalled_resend)
Scan outputs repaired to 26 ps more   top          flat timing
hold in the change-order round
====================================  ===========  ==========================================

2 Slice layout
==============

The slice's netlist grew by 88 cells and kept its outline at 63% of its
synthesized cells. With the committed placement of run top-9 it no
longer routed: global route stopped with 24 tracks of overflow and 41%
of the die above what detailed routing fills. The same netlist at the
core margin of run top-9 failed the same way, so the margin was not the
cause. A core margin of two rows (0.54 um) brings the die to 114.86 x
159.30 um (18,297 um2) against the outline's 18,400 um2.

=====  ==================================  ===========================  ===========  ==============================
Trial  Placement                           Tracks over 115% (groute)    Groute WNS   Result
=====  ==================================  ===========================  ===========  ==============================
A      as run top-9, margin 0.54 um        3,630                        -26.4 ps     333 router violations, stopped
B      A at density 0.68                   1,487                        -28.3 ps     0 violations in one call
=====  ==================================  ===========================  ===========  ==============================

Trial B became the flow. Its final stage reads -7.6 ps of setup at
``sq_request_class[0]`` and +11.6 ps of hold, with 0 router violations.

3 Queue partition layout
========================

The arbiter's change took the queue's netlist from 51,572 to 51,675
cells, and the flow of run top-9 left 1,297 router violations, gathered
in the first 20 um above the south edge, where the 2,304 slice bus pins
meet their input and hold buffers (1,854 hold buffers between x = 120
and 200 um).

=====  =======================================  ===========================  ===========  ==========================
Trial  Placement                                Tracks over 115% (groute)    Groute WNS   Result
=====  =======================================  ===========================  ===========  ==========================
-      as run top-9                             2,984                        -8.6 ps      1,297 violations
Q1     routability-driven, RC target 1.1        4,805                        -46.6 ps     stopped at the floor
Q2     Q1 at density 0.68                       3,250                        -5.4 ps      1,458 violations
Q3     density 0.68                             below the warning            +4.6 ps      306 violations
Q4     Q3 with a 60% keep-out 5 um deep along   below the warning            -0.1 ps      0 violations after the
       the south edge                                                                     change-order round
Q5     as Q4 at 70%                             1,277                        -10.4 ps     312 violations
=====  =======================================  ===========================  ===========  ==========================

Trial Q4 became the flow. The keep-out guides global placement only and
is taken out before legalization, since the taps lie under it.

On Q4's layout the top read its worst setup path at 283 ps short, at
``fab3_parity[46]``. Its register ends scan chain 6, and one port buffer
fed both ``scan_out[6]`` and the inverter to ``fab3_parity[46]``. The
queue's own timing read that path at +50.7 ps, but its timing view gave
``fab3_parity[46]`` a second clock arc of 743 ps beside the 445 ps one.
With a buffer of its own for ``scan_out[6]`` the arcs read 438 and 461
ps. The top's placement repair had stopped on that path and left weak
buffer chains on the slices' hops to their stations, which then missed
by up to 33.9 ps. The queue's change-order round now gives every scan
output that shares its net with another load a buffer of its own.

4 Top
=====

On the final queue views the top's placement repair reached +34.3 ps,
but its repair after global route was taken back by the layout tool
("timed in full, it ended worse than it began"), and the final stage
read six hops from slice 3 to stations under the queue partition's west
lanes 0.5 to 44.7 ps short. Their repeaters had 65 to 120 ps of slew,
below the 150 ps from which the change-order round sizes drivers up on
paths near failing. Three more passes on failing paths from 60 ps took
the final stage to +4.1 ps of setup and +10.0 ps of hold with no router
violation. The change-order round also repairs the scan outputs to 26 ps
more hold than the top's constraint, for the offset that flat timing
reads at FF.

=====  ==========================================  ============  ============  ==========
Level  Stage                                       Setup (ps)    Hold (ps)     Violations
=====  ==========================================  ============  ============  ==========
slice  final                                       -7.6          +11.6         0
queue  final                                       -30.3         +10.5         0
top    final, before the 60 ps passes              -44.7         +10.0         0
top    final                                       +4.1          +10.0         0
=====  ==========================================  ============  ============  ==========

The queue's -30.3 ps is at ``scan_out[5]`` in mode ``func``, from the
buffers that the four shared scan outputs took, which were placed where
the legalizer put them and not at the pins.

5 Sign-off
==========

Each partition was run whole with ``--record``. The top's whole run was
ended by the machine running out of memory after 37 minutes, while
three sign-off runs and the flat checks shared its 47 GB, once its
timing checks had ended. There was no time for another whole run of
the top, so its power, drop and levels checks were run on their own
(``--only levels,power,ir``).

===========  =================  ===================================================
Level        Verdict            Failed or open
===========  =================  ===================================================
rxdl_slice   FAIL               drc (one V0.M1.AUX.3 marker at (107.22, 1.48) um)
rxdl_queue   PASS               nothing
rxdl         not reached        electrical (two pins over the slew limit) among
                                the 13 checks that ended; the rest not run in the
                                whole run
===========  =================  ===================================================

The table gives the figures of the runs.

==========================  ==============  ==============  ==================
Figure                      Slice           Queue           Top
==========================  ==============  ==============  ==================
Setup, SS                   +5.8 ps         +4.2 ps         +11.7 ps (views)
Hold, FF                    +11.6 ps        +10.4 ps        +9.6 ps (views)
Power (TT, workload)        127.8 mW        413.5 mW        958.3 mW (block)
Static drop, VDD / VSS      0.81% / 0.62%   0.47% / 0.43%   3.25% / 2.57%
Mutants                     90.0%           96.7%           not run
Coverage, lines / branches  99.5% / 99.5%   98.8% / 98.8%   not run
Die area                    18,297 um2      -               -
==========================  ==============  ==============  ==================

The partitions' power and drop count each register file at 9.717 mW,
the kit's Liberty power at the workload plus the locked 2.0 mW, which
is an upper bound on the 2 mW that the requirements model.

6 Own checks
============

========================  ====================================================  =======
Check                     Figure                                                Result
========================  ====================================================  =======
check-route               slice -7.6 ps and queue -30.3 ps setup in the flow    OPEN
                          (listed), top clean and met
check-utilization         63.4% and 63.3% at the floorplan                      PASS
check-channels            6.210 to 11.718 um                                    PASS
check-slvt                11.6% of 350,332 cells                                PASS
check-hold-share          4.76% of 58,977 um2                                   PASS
check-clock               insertion 607.7 ps, skew 77.3 ps, taps 8.5 ps         PASS
flat-timing               setup +4.2 ps at SS, hold +4.9 ps at FF               PASS
handoff-ports             fabric outputs -17.0 ps at SS in the top's Liberty    FAIL
                          (listed)
scan-shift                8, 8 and 45 chains                                    PASS
xcheck, xcheck-netlist    1,200 cycles after each reset                         PASS
check-ir-budget           4.07% per rail (top 3.25% + slice 0.81%)              FAIL
========================  ====================================================  =======

7 Not run
=========

The top's whole sign-off run did not end, so its bench, coverage,
mutant, gate simulation, routing, DRC, clock and constraint checks were
not run on the layouts of run top-10. ``make checks`` was not run as
one target; its checks were run one by one as given in section 6. CI
was not run locally on this commit. The slice's DRC marker and the
top's two slew pins were not mended, since each needs a new layout
round and sign-off run.
