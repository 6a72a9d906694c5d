..
   ----------------------------------------------------------------------
   002-clock-tree-depth.rst    Buffer distance and clock tree depth
   ----------------------------------------------------------------------

Run 002: clock tree depth
=========================

The first clock tree on the throw-away netlist was built with a largest
distance of 100 um between tree buffers. The tree builder raised it to
151 um and still could not keep it across the SRAM column, and the
lnk_clk tree came out 33 levels deep with 4.5 ns of insertion delay
(``tools/logs/002-clock-tree.txt``).

The sinks east of the column are reached only through the channels
between the SRAM pairs, so a fixed buffer distance forces repeaters
into the few rows that exist there, and the rest of the tree is padded
to match. With the distance left to the tree builder, the depth and
the insertion delay fell to a third.

==================  =================  ==================
lnk_clk tree        distance 100 um    distance not set
==================  =================  ==================
path depth          32 to 33           8 to 10
latency (ns)        4.53 to 4.73       1.62 to 1.84
skew (ns)           0.21               0.22
==================  =================  ==================

On the real netlist the same settings give 1.66 to 2.14 ns and 0.49 ns
of skew for lnk_clk. The pix_clk tree has 0.70 ns of skew, over the
0.6 ns budget, and is still open.
