.. ----------------------------------------------------------------------
.. handoff-1.rst
.. Hand-off views, port timing and layout pictures
.. ----------------------------------------------------------------------

====================================================
handoff-1: hand-off views, port timing and pictures
====================================================

1 Targets
=========

``make handoff``, ``make handoff-ports`` and ``make pictures``
(``flow/handoff.mk``) were run on the final databases of runs top-6 and
signoff-5 in the build folder, with
``HANDOFF_DIR=/var/cache/rxdl-handoff/out``, two levels at a time
(``make -j2``) and four threads a session. Nothing was written into the
build folder. The table below gives what each target wrote and its
wall time, where the time of ``handoff-ports`` leaves out the
``handoff`` that it runs first.

=================  ==================================================  ========
Target             Written, per level unless stated                    Time
=================  ==================================================  ========
``handoff``        GDS, netlist and SPEF copied from the final stage,  71 s
                   SPEF links for the three corners, both modes' SDC,
                   model SDC, LEF, Liberty at SS, TT and FF, the
                   top's reference arrivals and port slacks
``handoff-ports``  Top's Liberty in a wrapper and flat at the pins,    47 s
                   and flat with the block's own SDC, at SS and FF
``pictures``       ``rxdl.png``, ``rxdl_slice.png``,                   29 s
                   ``rxdl_queue.png``
=================  ==================================================  ========

Each views session took 6 to 10 s on the slice, 5 to 9 s on the top
and 11 to 16 s on the queue partition, since the extraction of a routed
level takes a few seconds. The hand-off folder holds 985 MB, most of it GDS
and SPEF.

2 Views
=======

The partitions' LEF and Liberty at all three corners came out byte for
byte equal to the views in ``build/LEVEL/views`` that the top of run
top-6 was built on. The top's session reads the slack below on its own
constraints without driving cells, with the flow's extraction of the
top and the partitions' hand-off Liberty. These are the sessions'
figures and not sign-off's, which reads the same slice at +8.2 ps of
setup and +11.0 ps of hold (run signoff-5).

==========  ======  ==============  ==============
Level       Corner  Setup (ps)      Hold (ps)
==========  ======  ==============  ==============
rxdl_slice  SS      -16.7           8.6
rxdl_slice  FF      68.2            -2.1
rxdl_queue  SS      0.6             27.3
rxdl_queue  FF      91.5            10.0
rxdl        SS      -20.7           22.3
rxdl        FF      100.7           7.4
==========  ======  ==============  ==============

The session of the top found the reference register of the budgets,
the register nearest the mean arrival of the top's own registers::

    handoff: slow clk mean register arrival 489.7 ps, budgets count from g_station[0].u_sq_station.data_out[436]$_DFF_P_/CLK at 455.4 to 524.1 ps
    handoff: fast clk mean register arrival 296.1 ps, budgets count from g_station[1].u_sq_station.data_out[458]$_DFF_P_/CLK at 275.7 to 316.5 ps

3 Liberty against flat timing at the ports
==========================================

The top's Liberty was first timed in a wrapper with an ideal clock. The
timer then puts the model's own clock tree in as a negative network
delay, and the PCS inputs read -379.2 ps. With a propagated clock the
model's arcs count from its clock pin, as they must. The model's delay
arcs hold no derate (``tx0_remote[8]`` 744.9 ps against 781.2 ps late
in the session, 781.2 / 1.05 = 744.0), while its setup and hold arcs
hold the block's derate. The wrapper therefore derates cell and net
delays by 5%, as the chip's timing will, and gives the clock pins no
driver, since the reference arrivals were read without one.

The table below gives the worst slack of each interface at SS in four
runs: the top's own views session (budgets at its reference register),
the Liberty in the wrapper and the hand-off netlists and parasitics
flat, both at the pins with the budgets moved by the session's
reference arrivals, and flat with the block's own SDC.

================  =========  =========  =========  ============
Ports, setup      Session    Liberty    Flat at    Flat, own
                                        pins       SDC
================  =========  =========  =========  ============
``pcsN_*``        89.6       81.4       81.5       50.4
``fabC_credit``   64.2       56.3       56.6       25.4
``ring_in_*``     2,224.9    2,219.1    2,219.2    2,213.5
``txN_*``         52.1       42.2       43.2       73.3
``fabC_*`` out    -20.7      -30.6      -29.1      1.0
``ring_out_*``    2,170.8    1,710.7    2,164.9    2,170.8
================  =========  =========  =========  ============

At the pins the Liberty and the flat timing agree within 1.5 ps on
every interface, setup and hold, at SS and FF, but ``ring_out_*``. At FF
the worst are 94.1 and 94.8 ps of setup at the fabric outputs and
13.3 and 13.2 ps of hold at the PCS inputs. The differences over a few
ps have these causes:

- Session to pins, inputs 8 ps: the wrapper drives each input with
  ``BUFx2_ASAP7_75t_R`` (4.5 ps and a 14.7 ps slew on
  ``pcs1_data[371]``), which the session left out.
- Session to pins, outputs 10 ps: the session's output check counts
  from a register whose clock path it shares with the launching
  register and takes 8.9 ps of clock reconvergence credit on
  ``tx0_remote[8]``. At the pins there is no common path.
- Pins to the block's own SDC, 31 ps in both directions: a flat session
  takes the mean arrival over every register, the partitions' too, and
  picks ``u_slice3/g_queue[2]...word[572]`` at 489.9 to 568.5 ps, 34.5
  and 44.4 ps later than the session's reference. Inputs lose that and
  outputs gain it.
- ``ring_out_*``, 454 ps at SS and 128 ps at FF: the Liberty's late
  ``ring_clk`` to ``ring_out_first`` arc is about twice its early arc
  (409.6 ps against 203.8 ps at the smallest load), and its tables are
  not monotonic in load. The cause was not traced. The model is
  pessimistic there and still meets by 1,710.7 ps.

The same flat runs on the sign-off command's netlists and parasitics of
the top and the partitions read the fabric outputs at -38.1 ps at the
pins and -2.5 ps with the block's own SDC, which is the flat-timing
figure of run top-6. The top's ``SS.spef`` of that run was no longer in
its folder, so its ``FF.spef`` was read at SS. The sign-off command
writes one extraction under all three names, and the partitions' two
files are equal.

The fabric outputs thus miss their 390 ps budget as seen from outside,
by 30.6 ps in the Liberty and 29.1 ps flat at SS, and ``make
handoff-ports`` fails on them::

    fabric         output   2368      -30.6  fab3_data[105]                 65.1  fab0_data[14]
    make: *** [flow/handoff.mk:125: handoff-ports] Error 1

Whether they meet depends on the reference of the budgets, which the
specification gives as the mean clock arrival at the block's registers
and which the top's session and a flat session read 40 ps apart.

4 Pictures
==========

``scripts/layout_picture.py`` keeps its plain mode, which drew a
1400 x 700 picture of the routed top in 16 s as before. In mode
``top`` it loads the top's DEF without special nets, splits the M6 and
M7 wires into clock nets (``USE CLOCK``) and the rest, draws the
partitions with the register files of their own final DEF, the fences
of the station row and columns, and a 3 um mark for every pin. Mode
``partition`` draws the register files, the M4 and M5 wires and the
pins. The pictures are 64 kB (top), 50 kB (slice) and 6 kB (queue) and
were copied to ``doc/pictures``.

5 Failing cases
===============

``make handoff-rxdl_slice`` on a build folder whose GDS was older than
its database stopped with::

    handoff: .../badbuild/rxdl_slice/final/rxdl_slice.gds is older than its database, make gds-rxdl_slice first

and with the netlist removed::

    handoff: .../badbuild/rxdl_slice/final/rxdl_slice.v is missing, make final-rxdl_slice gds-rxdl_slice first

A port group that matches no port, or one without a setup or hold
slack, stops the port check with exit 1. That case was not run.

6 Not run or not checked
========================

- The Liberty is written in mode ``func`` only. Shift timing of the
  views was not checked, and the port check does not run at TT.
- The partitions' Liberty was not compared with flat timing. It equals
  the views that the top was built and signed off on.
- The LEF was not compared with the GDS, and the GDS was not run
  through DRC or LVS again. Both are the final stage's, which run top-6
  judged.
- The hold miss of -2.1 ps in the slice's FF session and the setup
  miss of -16.7 ps in its SS session were not traced. Both sessions
  have no driving cells and a single corner.
- The cause of the Liberty's ``ring_out_*`` arcs was not traced.
