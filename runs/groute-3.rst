.. ----------------------------------------------------------------------
.. groute-3.rst
.. Slice trial of denser straps over the register files
.. ----------------------------------------------------------------------

=================================================
groute-3: register file straps cost slice timing
=================================================

1 Cause and trial
=================

The slice's static drop at sign-off (run signoff-1) was 1.30% on VDD and
1.26% on VSS at the register files, against the partition's 1.0% share.
Each register file is 8.36 um wide and draws 2 mW through its M4 rails,
and the core straps at a 5.4 um pitch cross each macro only once or
twice for each supply. An earlier trial at half the strap pitch over
the whole slice had cost 53 ps at global route.

This trial kept the core pitch and added M5 straps at a 2.16 um pitch
over the register files only, in the macro grid, so that the logic
regions kept their tracks. Signals that cross the register file row on
M5 lost the same tracks.

2 Result
========

The table compares the trial with the same netlist and flow without
the extra straps, at the slow corner.

=======================  ==============  ==============
Stage                    With straps     Without
=======================  ==============  ==============
Placement                -28.4 ps        -7.1 ps
Clock tree               -17.2 ps        +7.5 ps
Global route             -55.2 ps        -2.9 ps
=======================  ==============  ==============

The trial stopped at the global-route floor of 35 ps. Its worst path
was ``sq_giveback[1]``, launched from a register whose clock arrived at
385 ps against a register mean near 303 ps, and the global router
reported 30% of the die above what detailed routing can fill, up to
144% near (19.4, 80.9) um, beside the register file row.

.. code-block:: text

   groute: worst slack -55.2 ps, total negative slack -3259.9 ps
   Error: groute.tcl, 47 groute: slack -55.21464538574219 ps setup, 12.30963134765625 ps hold, beyond the floor of 35 ps

3 Decision
==========

The extra straps were taken out again, and the slice's drop stays an
open item with this result as its reason. The drop was not measured
with the trial straps, since the run did not reach sign-off.
