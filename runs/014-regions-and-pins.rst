..
   ----------------------------------------------------------------------
   014-regions-and-pins.rst    Placement regions, pin order, read clocks
   ----------------------------------------------------------------------

Run 014: placement regions, a fixed pin order and early read clocks
===================================================================

The layout of run 010 did not follow the specification's regions. The
west strip was empty, the pin placer put the pixel pins between
y = 235 and 1,079 um, the 100-bit pixel bus crossed the SRAM column
through the middle channel, and the packer sat in that channel. Global
routing ended with 52 overflow tracks at the channel's east mouth
(run 013), which detailed routing then cleared.

Each idea below was judged at global routing in a scratch build, with
the whole flow to global routing taking about 20 s.

1. An east region holding the whole link data path. The placer keeps
   every cell that is not a member out of a region, so the ring, the
   status crossings and the tree and repair buffers were pushed into
   the SRAM column, and the ``lnk_clk`` tree grew to 3.05 ns with
   0.85 ns of skew. Dropped.
2. Regions only where the specification puts a unit that nothing else
   needs: the write unit (pixel input registers, write-data registers,
   bank select and the logic that feeds only them, 1,015 cells) in the
   west strip, and the capture registers in the three channels. The
   scan stage rebuilds every flop, so it now carries each flop's
   region over, which it had dropped. The regions end with placement,
   so that the trees and repairs place their buffers by their loads.
3. Soft blockages over the gaps between the pairs, where the placer had
   put 40 of the framer's header registers.
4. Every signal pin by script: the pixel bus in bit order over the
   column's height around ``pix_clk``, the south pins in groups.
5. The read pipeline east of the column lost the SRAM clock lead that
   run 010 had by chance: the read clocks arrived 0.22 ns after the
   capture registers, and the read path into them fell to 1.03 ns. The
   read clock pins are now left off the tree while it is built and then
   join the latest tree net that leads the earliest ``lnk_clk`` register
   by 0.15 to 0.3 ns. A first window of 0.3 to 0.45 ns gave 1.36 ns at
   global routing but 0.621 ns of skew with the SRAM pins after
   routing, over the 0.6 ns limit, so it was narrowed.

The global router writes a congestion report only where there is
overflow, and an old report was read once as if it were new. The stage
now deletes its reports first, writes the final overflow into its own
figures, and has a second, independent route of a copy confirm it::

    Total          1520602        233384           15.35%             0 /  0 /  0
    overflow            0 tracks
    routability check   clean

The figures at global routing, from the flow's own estimates, are given
in the following table.

==========================================  ===============  ===============
Figure at global routing                    run 010 flow     this run
==========================================  ===============  ===============
overflow (tracks)                           52               0
setup, func, slow corner (ns)               1.272            1.312
setup, func, fast corner (ns)               3.080            3.080
hold, func and shift, slow corner (ns)      0.195            0.208
hold, func and shift, fast corner (ns)      0.100            0.100
wire length (um)                            2,228,341        2,272,659
placed cells before the trees               26,984           27,067
``lnk_clk`` tree latency at the tree (ns)   1.72 to 2.00     1.85 to 1.93
==========================================  ===============  ===============

The figures are those of the flow as committed after run 015 found a
read clock hung on a gated branch (design review F4); the table of this
run before that fix read 1.317, 3.077, 0.199 and 0.101 ns. Setup at the
fast corner is the lane words' output budget, which the clock tree's
latency sets. Sign-off's slack check on the fixed layout, run alone with
its own output folder, gave setup 1.297 ns (run 010: 1.259 ns) and hold
0.079 ns (run 010: 0.049 ns)::

    figures: period_ns=8.6957 setup_slack_ns=1.2969 hold_slack_ns=0.079183

The floorplan check now holds the regions and the pin order. On the
layout of run 010 it fails six items (pixel bus out of order, south
pins out of order, 29 pixel input registers and 267 write unit
registers outside the west strip, 12 capture registers outside their
channel, 113 read registers west of the column); on this run's layout
all 74 items pass. Its self-test also moves one pixel input register
east and one pixel pin out of order, and both are caught.

The placement before and after, from ``make picture``:

.. image:: 014-placement-before.png
   :width: 45%

.. image:: ../doc/placement.png
   :width: 45%

The whole sign-off of this layout is run 015.

