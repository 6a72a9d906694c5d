..
   ----------------------------------------------------------------------
   007-outline-at-freeze.rst    Core width from the routed area
   ----------------------------------------------------------------------

Run 007: outline at RTL freeze
==============================

The outline of runs 003 to 006 came from the first area estimate, 0.55
mm2 of cells, and the routed block of run 006 measured 49.4 % against the
52 % that the outline must hold::

    FAIL  utilization (cells and SRAMs over core less keep-out) 49.4% in [50.0, 54.0] (cells 479898 um2, SRAM 903901 um2)

The core width is now derived in ``flow/settings.tcl`` from those routed
figures. The free core at 52 % plus the part of the keep-out that lies
inside the core gives 1.6 W^2, and W comes out at 1,300.2 um, so the core
is 1,300 um wide (2,708 sites by 550 rows). The SRAM column, its
channels, the halos, the keep-out rule and the pin rules are unchanged.
The column still sits centred in the taller core, and the keep-out
shrinks with the die to 220 um.

The flow ran to GDS twice. The first run used the build-only copy of
the functional constraints from run 006, and sign-off run 009 judged
that layout. The second used the committed constraints, which now carry
the same ``clear_taken`` bound in another place among the crossings.
Synthesis gave 223 fewer placed cells on the committed file, and the
layout differs from there on. The figures are from the routed layout,
read by ``checks/floorplan_check.py`` and the flow's reports at the slow
corner unless marked.

========================  ================  ================  ================
Figure                    run 006           build-only copy   committed
========================  ================  ================  ================
die (um)                  1354.1 x 2158.4   1320.0 x 2101.7   1320.0 x 2101.7
core (um)                 1333.9 x 2135.7   1299.8 x 2079.0   1299.8 x 2079.0
placed cells              27,154            27,207            26,984
routed cells (um2)        479,898           478,312           476,734
utilization, routed       49.4 %            52.0 %            51.9 %
utilization, placed       48.4 %            51.0 %            50.9 %
setup, routed (ns)        1.25              1.23              1.29
hold, routed (ns)         0.06              0.06              0.13
hold, fast corner (ns)    0.02              0.03              0.055
overflow (tracks)         2                 6 on 5 edges      52 on 46 edges
router violations         0                 0                 0
wire length (um)          1,617,220         1,600,413         1,625,318
========================  ================  ================  ================

The floorplan check passes every item (65 of 65) on both layouts. In
both the overflow lies at the east end of the middle SRAM channel,
within 100 um of the column's east edge at x = 835.7 um, one or two
tracks over on each gcell edge, and detailed routing cleared it. It grew
from 6 to 52 tracks with the committed netlist and is left as it is,
since the router closes it.
