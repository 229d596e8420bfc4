.. ----------------------------------------------------------------------
.. bench-2.rst
.. Class port share under full contention
.. ----------------------------------------------------------------------

===============================================
bench-2: class port share under full contention
===============================================

1 Failure
=========

Bench test ``class_share`` sends packets of 1 to 17 flits from every
link in every class, at far-end round trips of 1, 8, 16 and 24 cycles,
and counts the words on each class port over 4,000 cycles after 800 of
warm-up. With the class requests of run top-9 each class port carried
10 to 15% of cycles, against about 20% in the *Barberry-RXDL interface
specification* (section 6.1)::

    mixed, 1 to 17 flits: class shares 12% 13% 13% 11%, 1.68 packet flits per cycle
    BENCH FAIL class ports carried 1972 words in 4000 cycles, a mean below 18%

2 Cause and fix
===============

A link requested every class that a packet of its stream needed at once
(rule R13 of *Barberry-RXDL protocol models*). With every link in every
class, another link waits for nearly every class, so a class granted
ahead of its packet was released again on the yield, and the class
stood idle for a grant round trip on nearly every grant.

A class that a link has owned under a yield is now contended for that
link until its stream is empty, and is requested only as the class of
the link's first packet without a grant. That class is found with the
grants of the same cycle, so the next class of a stream is requested in
the cycle in which its predecessor is granted. An idle link has no
contended class, so a group of several classes is still requested at
once and the latency runs read the same first-word figures.

The arbiter now grants a class in the cycle in which its release
arrives, one cycle earlier, which every change of owner gains.

3 Before and after
==================

The table gives the mean and the lowest class port's share of cycles,
and packet flits per cycle, over seeds 1 to 8 in the simulator.

====================================  ==========  ===========  ===============
Design                                Mean        Lowest port  Flits per cycle
====================================  ==========  ===========  ===============
Run top-9                             12 to 13%   10 to 12%    1.65 to 1.78
Before the all-classes requests       17 to 19%   14 to 18%    2.46 to 2.75
Contended classes, arbiter unchanged  18 to 19%   16 to 18%    2.54 to 2.70
Contended classes and arbiter         20 to 21%   18 to 21%    2.81 to 3.05
====================================  ==========  ===========  ===============

The test holds the mean to 18% and each port to 16%, since one port's
count over the window strays by up to a tenth from the mean. With 2 to
5 flits the lowest port reads 9 to 10%, and with 16 flits 24 to 27%.
Every other bench run and the three runs at ``CLASS_ENTRIES`` 1 pass
with unchanged figures.

4 Not checked
=============

The share was measured with the four links at the round trips above
only, and at ``CLASS_ENTRIES`` 3.
