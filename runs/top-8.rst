.. ----------------------------------------------------------------------
.. top-8.rst
.. Rebuild from a clean build folder with the top's repairs
.. ----------------------------------------------------------------------

==========================================================
top-8: rebuild from a clean build folder, top repair fixes
==========================================================

1 Changes
=========

Every level was built from its sources in an empty build folder. The
changes below answer the three failures of run top-7.

- The slice's change-order round keeps 6 ps of setup in hand. The
  slice's timing view takes its clock pin's minimum period from the
  flow's own reading of the slice, which gave 709.19 ps in run top-7
  and failed the top's minimum period check at all four slices. The
  view now gives 708.997 ps. The slice's own register paths read a
  minimum period of 704.43 ps in the same session
  (``report_clock_min_period``), so the view's figure is not the
  slice's worst register path, and its margin to the clock stays small.
- The buffers that rst_n, ring_rst_n and test_mode drive are kept from
  repair once placement has buffered every port. Repair had removed
  them after placement in run top-7. The first build stopped at the
  check that each of these ports drives a cell named as a port buffer,
  since repair had replaced two of them by its own buffers
  (``rebuffer10714`` at rst_n), and the procedure now keeps whichever
  buffer is the port's only load.
- A slew buffer on a partition pin's net is put just outside the
  partition's halo, across the edge nearest the pin. The legalizer had
  moved one from inside the halo 10 um into a channel.
- The top's change-order round works to a 30 ps setup window (section
  2).

2 Trials of the top's round
===========================

The round was built three times on the same routed top. The table
gives the round's own figures, the final stage's and those of
sign-off's timing groups alone (``--only slack,electrical``).

==================================  ===============  ===============  ===============
Figure                              a                b                c
==================================  ===============  ===============  ===============
SLVT swaps and upsizing within      15 ps            15 ps            30 ps
Hold buffers trimmed within         0 ps             10 ps            30 ps
Hold buffers taken out              0                1,822            4,445
Cells swapped to SLVT               52               52               122
Round WNS, hold (ps)                +3.3, +2.3       +5.8, +2.1       +13.1, +2.1
Round, router violations            0 after 1 call   0 after 1 call   0 after 1 call
Final WNS, hold (ps)                -2.0, +10.3      +5.7, +10.3      +5.7, +10.3
Sign-off setup, hold, SS (ps)       +0.03, +9.5      -0.22, +10.2     +12.2, +10.2
Sign-off slew, port buffers,        pass             pass             pass
minimum period
==================================  ===============  ===============  ===============

Trial a met sign-off's setup by 0.03 ps at ``u_queue/sq2_valid``, the
round's own worst end at +3.3 ps, behind a hold buffer that the round
then trimmed only ahead of ends that missed. Trial b trimmed hold
buffers within 10 ps and passed single-load inverters and buffers on
the way, and then missed by 0.22 ps at a station's path into the
queue. The flow's extraction, which the round uses, read that path on
the final database of trial b at +23.0 ps. The two readings of the path
are below, in ps.

============================  ==========  ==========
Point                         Flow        Sign-off
============================  ==========  ==========
Launch register clock         545.8       563.0
Register to queue pin         336.0       351.5
Queue clock pin               895.9       906.2
Slack                         +23.0       -0.2
============================  ==========  ==========

Some lines of the sign-off report of trial b::

    fail setup/func/SS: -0.000224 ns (at least 0), g_station[3].u_sq_station.data_out[464]$_DFF_P_/QN
         to u_queue/sq3_data[464]; 1 of 12629 endpoints miss, by 0.000224 ns in all
       0.0918    0.6548 v g_station[3].u_sq_station.data_out[464]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       0.1129    0.7677 ^ _16285_/Y (INVx1_ASAP7_75t_R)
       0.1338    0.9015 ^ hold25807/Y (BUFx2_ASAP7_75t_R)

The inverter drives 14.6 fF with 226 ps of slew, and the hold
buffer on the path had 345 ps of hold slack. The round reads the
H-tree's long wires about 17 ps faster than sign-off on the launch
side, so trial c works to a 30 ps window: cells on those paths take
SLVT, their slow drivers are sized up, and hold buffers within the
window are taken out while the end keeps the hold margin. The flow in
the repository is trial c.

3 Slice routing without M1
==========================

The V0.M1.AUX.3 marker of run top-7 lies on net383 of the slice, where
the router drew a 36 nm M1 jumper between two V1 vias over pin A of
``_073983_`` (XNOR2x2) with an M1 patch beside it, next to the pin's
own V0. The slice's own sign-off run draws 39 of its 192 windows and
does not draw this one. The slice's detailed route was tried with M2
as its lowest layer from the same global route: after 17 minutes and
eleven passes it still had 300 violations, where the route stage with
M1 ends clean after one call in 8 minutes, and the trial was stopped.
The partitions keep M1, and the marker stays listed.

4 Build
=======

The table gives the flow's own figures at the slow corner. The
partitions were built side by side at four threads each and the top
after them.

=====================================  ==============  ==============  ==============
Figure                                 Slice           Queue           Top
=====================================  ==============  ==============  ==============
Global route WNS, TNS (ps)             -29.8, -447.5   +3.4, 0.0       -69.1, -259.2
Route stage, violations                0 after 1 call  1 after 3       0 after 1 call
                                                       calls
Route stage WNS (ps), hold (ps)        -16.4, +11.0    +4.9, +10.5     -32.6, -34.7
Change-order round, violations         0 after 1 call  0, a short      0 after 1 call
                                                       routed again
Round WNS (ps)                         -5.9            +5.0            +13.1
Final hand-off WNS, hold (ps)          -5.9, +11.0     +5.1, +11.0     +5.7, +10.3
=====================================  ==============  ==============  ==============

From synthesis to both partitions' final databases took 36 minutes,
and the top from placement to its layout stream 26 minutes, on top of
its floorplan and grid. CI from a clean checkout of commit 904d73e,
which holds this flow, passed in 67 minutes with the top's sign-off run
beside it, and its final stages read the same figures as the table.

5 Sign-off
==========

Each level's whole sign-off run was made on these layouts, the
partitions first, at five and four cores, and the top after them at
ten with ``--record``. The slice and the queue ended with SIGNOFF PASS
and the top with SIGNOFF OPEN: every item that it failed is listed in
signoff/pending. The top's run took 68 minutes and its DRC ended last,
with CI running beside it from minute 22.

=======================  ====================  ====================  ====================
Item                     rxdl_slice            rxdl_queue            rxdl
=======================  ====================  ====================  ====================
Verdict                  PASS                  PASS                  OPEN
Setup, SS                +8.0 ps               +22.5 ps              +12.2 ps on the views
Hold                     +11.0 ps              +11.0 ps              +10.2 ps
Minimum period           met                   met                   met
Slew, SS                 met                   met                   met
Port buffers             met                   met                   met
Drop VDD, VSS            0.86%, 0.62%          0.44%, 0.34%          3.21%, 2.76%
DRC                      pass                  pass                  V0.M1.AUX.3 at
                                                                     (322.57, 15.79) um
LVS, levels              pass                  pass                  pass, both partitions
Power                    126.0 mW              412.6 mW              955.2 mW (estimate)
=======================  ====================  ====================  ====================

Some lines of the top's report::

    PASS  electrical   13 of 13 items passed, 111 s
    PASS  slack        42 of 42 items passed, 112 s
    OPEN  ir           0 of 2 items passed, 1383 s
            fail drop/VDD: 3.2121 % (at most 2), 22.5 mV at u_slice0 (91.864, 86.13)
            fail drop/VSS: 2.7621 % (at most 2), 19.3 mV at u_slice3 (472.36, 86.13)
    PASS  lvs          7 of 7 items passed, 3034 s
    OPEN  drc          3 of 4 items passed, 4063 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (322.57, 15.79) in rxdl
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN rxdl (not signed off): 27 passed; open: ir, drc

The three failures of run top-7 pass. The drop is that of run top-7 to
the tenth of a percent, since neither grid changed, and the DRC marker
lies on the same jumper in slice 2 (section 3). The slice and queue
runs were made without ``--record``, and their record checks passed
against the figures of run top-7. Their slack figures were then
written to runs/signoff.csv by ``--only slack --record`` runs on the
same layouts (+8.0 and +22.5 ps of setup, +11.0 ps of hold).

6 Own checks
============

The project's checks ran on the final layouts and on the parasitics of
the sign-off runs above.

==========================  ================  ================  ==========
Check                       top-7             top-8             Limit
==========================  ================  ================  ==========
Insertion delay (ps)        600.2             615.3             650
Tap window (ps)             2.3               4.1               10
Skew, all sinks (ps)        98.4              81.4              120
Skew in the queue (ps)      58.6              58.6              60
Skew in a slice (ps)        51.3              50.4              60
Flat setup, SS (ps)         +0.6              +0.04             0
Flat hold, FF (ps)          +5.6              +7.4              0
Unannotated drivers         0                 0                 0
SLVT share                  9.9%              9.5%              35%
Hold buffers                4.57%             4.79%             7%
Static drop, levels summed  4.07%             4.07%             3%
Hand-off ports, fabric      -4.0 ps           -20.8 ps          0
outputs from outside
==========================  ================  ================  ==========

Flat setup meets by 0.04 ps at fab0_sop[1], which passes
``u_queue/output9320``, the top's ``rebuffer6767`` and two of the top's
hold buffers (71 ps at SS) on its way to the pin. The same two kinds of
buffer set the hand-off figure at fab1_data[98], which reads 20.8 ps
short against the mean arrival of the top's own registers (487.7 ps at
SS). The scan shift passes on every chain of the three netlists (8, 8
and 45 chains), the four-state check on the RTL and the netlists,
equivalence on both partitions, utilization and channels on the placed
and routed levels.

7 Release
=========

The top does not pass, so ``signoff run --release`` was run at no
level, since its bars allow nothing open. Release 1.0 is made from
these databases as they stand and is not signed off: ``make handoff``
wrote the hand-off views of all three levels from the final stages,
``make pictures`` drew the pictures in doc/pictures, and the
integration notes give the figures of this run. The repository keeps
no tags, so none was made.
