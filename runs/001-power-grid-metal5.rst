..
   ----------------------------------------------------------------------
   001-power-grid-metal5.rst    Metal5 straps and the rail via stacks
   ----------------------------------------------------------------------

Run 001: Metal5 straps over the cells
=====================================

The first grid had Metal1 rails, TopMetal1 straps 75.6 um apart and
horizontal Metal5 straps on the same pitch over the whole core, on a
throw-away netlist with the six SRAMs in place. The grid generator
stopped before writing anything, as it could not join the rails in
bands east of the SRAM column (``tools/logs/001-power-grid.txt``).

The bands lie along the Metal5 straps. Each Metal1 rail reaches
TopMetal1 through a stacked via that passes Metal5, and where a Metal5
strap of the other net crosses the TopMetal1 strap that stack has no
room, which fits the bands that were reported. This was not traced
further, and straps laid over rails of their own net were not tried.

The Metal5 straps of the core were removed. The rails join TopMetal1
directly, and Metal5 straps run only in the SRAM grid, where they cross
the SRAMs' Metal4 supply pins and join TopMetal1 above. No rail lies
under them there.

==========================  ===================  ===================
Grid                        Metal5 in the core   Metal5 over SRAMs
==========================  ===================  ===================
grid built                  no                   yes
VDD and VSS connected       not checked          yes (both nets)
shapes in the keep-out      not checked          0
==========================  ===================  ===================

Open: the static drop is estimated in ``flow/pdn.tcl`` only. It has not
been measured, since the sign-off drop analysis needs a routed layout.
