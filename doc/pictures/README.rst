.. ----------------------------------------------------------------------
.. README.rst
.. Generator of the layout pictures
.. ----------------------------------------------------------------------

===============
Layout pictures
===============

The pictures in this folder are generated files. ``rxdl_top.png``,
``rxdl_slice.png`` and ``rxdl_queue.png`` were drawn by
``scripts/layout_picture.py`` through ``make pictures`` from the final
DEF of each level of run top-11, whose partitions are those of run
top-10, and copied here from ``build/handoff/pictures``. The power grid is left out. The colours are
given in the table below.

==================  ==============================================
Colour              Layout
==================  ==============================================
Grey                Partitions of the top
Blue                Register files
Hatched gold        Station row, stations and columns of the top
Light blue          Top's M6 and M7 signal wires (buses), or a
                    partition's M4 and M5 wires
Red                 H-tree, the top's clock nets on M6 and M7
Edge marks          Pins by name: ``pcs`` blue, ``tx`` green,
                    ``fab`` orange, ``sq`` violet, ``qs`` magenta,
                    ``evt`` teal, ``ring`` gold, ``clk`` red, the
                    rest dark grey
==================  ==============================================
