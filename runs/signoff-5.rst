.. ----------------------------------------------------------------------
.. signoff-5.rst
.. Register file straps in the slice, and the partitions' whole runs
.. ----------------------------------------------------------------------

==============================================================
signoff-5: register file straps and the partitions' whole runs
==============================================================

1 Cause
=======

The slice's own drop of 1.30% on VDD and 1.26% on VSS (run signoff-3)
lay at its register files. The drop analysis gives each register file
its whole power (about 9.8 mW in the workload) and takes it in at the
middle of each of its nineteen M4 supply rails, 0.096 um wide. The
slice's straps, a pair every 5.4 um, crossed those rails up to 2.7 um
from the middle, so each rail carried about 0.8 mA along more than a
micron of M4 to its nearest via. Denser or wider straps over the whole
slice overflowed global routing (run drop-1).

2 Change
========

The slice's core grid takes one more strap pair for each register
file, VDD centred on its middle. Like the other M5 straps, each spans
the slice and is a pin. pdngen drew seven pairs; the other two register
files already had a regular strap over their middle. The grid script of
the partitions calls a partition's own strap procedure when one is
defined, and the queue defines none, so its layout did not change: its
GDS, DEF, LEF and timing views were written again byte for byte.

3 Results
=========

A trial build at three threads, judged by the sign-off command's slack
and drop checks alone, read the figures below. The slice was then
built again at four threads, which is the build that the top of run
top-6 reads.

===========================  ==========================  ==========================
Figure                       signoff-4                   trial
===========================  ==========================  ==========================
Drop, VDD                    1.30%                       0.86% (6.0 mV)
Drop, VSS                    1.26%                       0.62% (4.3 mV)
Setup, SS                    +11.4 ps                    +8.2 ps
Hold                         +11.9 ps                    +11.0 ps
Global route                 no overflow                 no overflow
Change order, worst setup    -0.1 ps                     -6.4 ps
===========================  ==========================  ==========================

The queue's whole run with the corrected testbench of run
gatesim-queue, recorded in runs/signoff.csv, ended with SIGNOFF PASS:
setup +23.4 ps, hold +11.0 ps, drop 0.44%, 412.6 mW. Its mutant check
caught all but two of the drawn mutants, which are listed by the run
(a stuck input-loaded flag of lane 7 and a stuck control reset in the
class credit counter).

The slice's first whole run on the four-thread build passed every
check but DRC, where its open item for the V0.M1.AUX.3 marker of run
signoff-3 covered nothing in the 39 windows drawn. With that item
removed, its second whole run ended with SIGNOFF PASS: setup +8.2 ps,
hold +11.0 ps, drop 0.86% and 0.62%, 126.0 mW.
