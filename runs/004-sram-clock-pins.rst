..
   ----------------------------------------------------------------------
   004-sram-clock-pins.rst    Early SRAM clocks on the pix_clk tree
   ----------------------------------------------------------------------

Run 004: SRAM clock pins on the pixel tree
==========================================

The pix_clk tree of run 003 had 0.69 ns of skew. The sink arrivals
at the slow corner showed that the register sinks were within 30 ps
of each other (1.77 to 1.80 ns) and that the spread came from the SRAM
write clocks alone::

    u_buffer.u_bank0_slice1.u_sram/A_CLK  1.070  clknet_leaf_1__00499_
    u_buffer.u_bank1_slice1.u_sram/A_CLK  1.073  clknet_leaf_1__00499_
    u_buffer.u_bank1_slice0.u_sram/A_CLK  1.634  clknet_leaf_2__00499_
    u_write_unit.sram_data[49]$_DFF_P_    1.795  clknet_leaf_12__00509_

The write address and data registers sit behind the write clock gate,
whose branch is two levels deeper than the SRAM branch. With no skew
bound the tree builder left the middle pair of SRAMs on a short leaf of
the root tree, since an early SRAM clock only helps hold into it.

The tree is now built with a skew bound of 0.4 ns, and after the tree
each SRAM clock pin that leads the earliest flop of its clock by more
than 0.2 ns gets buffers on its own pin (``sram_clock_lead`` in the
settings). The read clocks are handled the same way and stay up to
0.2 ns early. The arrivals are read in a session that holds only the
functional mode at the slow corner, since pin properties take the
worst over every scene. ``build/flow/cts/sram_clocks.rpt`` lists each
pin and the buffers that it got.

The figures are from the routed layout with extracted wires, read by
``checks/clock_tree.tcl`` (the slow corner, functional mode).

==================  ===============  ===============
pix_clk tree        run 003          this run
==================  ===============  ===============
earliest sink (ns)  0.930 (SRAM)     1.599 (SRAM)
latest sink (ns)    1.647            1.771
skew (ns)           0.717            0.173
==================  ===============  ===============

The lnk_clk tree went from 0.469 to 0.241 ns of skew at the same
corner, with an insertion delay of 1.69 ns. Every tree passes at
both corners in both modes (36 of 36 checks).
