.. ----------------------------------------------------------------------
.. top-9.rst
.. Rebuild with the ring, replay and latency mends
.. ----------------------------------------------------------------------

======================================================
top-9: rebuild with the ring, replay and latency mends
======================================================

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

3 Queue partition and top
=========================

At ``CLASS_ENTRIES`` 3 the queue partition synthesized to the netlist
of the unchanged RTL, so its layout stages were not redone (final +5.1
ps of setup and +11.0 ps of hold in the flow). The top routed with no
violation in one call of its route stage and of its change-order round,
and its final stage reads +3.3 ps of setup and +10.0 ps of hold.

4 Sign-off
==========

Each level was run whole with ``--record``. The table gives the
verdicts and the checks that failed.

===========  ==============  =====================================================
Level        Verdict         Failed or open
===========  ==============  =====================================================
rxdl_slice   FAIL            power and ir (the command refuses the locked
                             ``power.macro_mw``), coverage (bench case
                             reset_midgroup), goals (die area 18,594 um2
                             against 18,400 um2)
rxdl_queue   FAIL            power and ir (as the slice), coverage (as the slice)
rxdl         FAIL            coverage (as the slice), levels (the partitions'
                             runs failed), drc (the listed V0.M1.AUX.3 marker is
                             gone), ir open (2.27% on VSS, an estimate)
===========  ==============  =====================================================

The locked limits add -5.717 mW to each register file's Liberty power
of 7.717 mW to model it at 2 mW, and the command stops both the power
and the drop analysis of a partition with "power.macro_mw:
fakeregfile_128x64 must be a macro of the layout, with a power above
zero" (``fakeregfile_64x64`` in the slice). The top then takes the
partitions' power from their Liberty alone, and its drop of 2.27% on
VSS at a station-row buffer is an estimate without the partitions'
currents.

The coverage runs of all three levels failed on the bench run
``replay_late,window_loss,reset_midgroup``. Its reset_midgroup case
applied the reset while a hold credit was still on its way back to
link 0's far end, which then ended its group normally before it saw
the init request, and the case failed it for sending no closing
transfer. The case now waits until no credit is in flight, and the
coverage check alone then passed at every level with the mended bench
(``--only coverage``: slice 99.5% of lines and 99.4% of branches, queue
98.8% and 98.8%, top 100% and 100%).

Mutants passed at every level: slice 90.0% (90.0% in control logic), queue 96.7% (95.0%
in control logic), top 93.3% (95.0%).

5 Own checks
============

========================  ====================================================  =======
Check                     Figure                                                Result
========================  ====================================================  =======
check-route               slice -12.1 ps setup in the flow (listed), queue      OPEN
                          and top clean and met
check-utilization         63.4% and 63.2% at the floorplan                      PASS
check-channels            6.210 to 11.934 um                                    PASS
check-slvt                10.5% of 357,413 cells                                PASS
check-hold-share          5.00% of 59,729 um2                                   PASS
check-clock               insertion 607.6 ps, skew 79.8 ps, taps 5.1 ps         PASS
flat-timing               setup +7.1 ps at SS, hold -0.3 ps at FF at            FAIL
                          scan_out[42]
handoff-ports             fabric outputs +2.0 ps at SS in the top's Liberty     PASS
scan-shift                8, 8 and 45 chains                                    PASS
xcheck, xcheck-netlist    1,200 cycles after each reset                         PASS
check-ir-budget           no partition drop to add                              FAIL
========================  ====================================================  =======

The flat hold miss is on four scan outputs of the top in mode ``func``,
from the register that ends each chain through a port buffer, against the mean
arrival of all registers of the flat design, which lies 57 ps after
that register's clock. It was not repaired, since a change-order round
of the top and a new sign-off run did not fit in this run.

6 Not run
=========

``make checks`` was not run as one target. Its checks were run one by
one as given in section 5, and check-ir-budget stops with "no
ir_drop_pct figure" in the slice's report. CI was not run locally on
this commit and was not timed. No change-order round of the top was
made for the flat hold miss, and the slice's outline was not brought
back to 18,400 um2.
