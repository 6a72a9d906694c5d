..
   ----------------------------------------------------------------------
   003-first-placement.rst    First placement of the real netlist
   ----------------------------------------------------------------------

Run 003: first placement of the real netlist
============================================

``make ci-flow`` ran synthesis, floorplan, scan swap, grid and placement
on the first RTL that elaborates, with ``constraints/func.sdc`` as it
stood. The placement stage first failed its own checks::

    FAIL: first stage u_ring_ctrl.u_lnk_snapshot.copy\[0\]$_DFF_PP0_ feeds 0 flops
    FAIL: check_setup: Warning: There are 80 unconstrained endpoints.

A flop whose D input came from a flop of another clock was taken for a
synchronizer's first stage and was to be stitched right before the
single flop it feeds. The status snapshot copies are such flops, but
they are handshake data and feed logic, so they were left off every
chain and their scan inputs stayed open. First stages are now found by
name alone (``stage1`` of the synchronizer, the first stage of each
reset synchronizer), and the snapshot copies are stitched like any
other flop.

==========================  ============  ============
Figure                      before        after
==========================  ============  ============
flops on no chain           80            0
unconstrained endpoints     80            0
placed cells                not written   27,103
utilization                 not written   48.4 %
==========================  ============  ============

The chain heads then carried the only negative slack. scan_in had an
input delay on scan_clk in the functional mode, so each path from
scan_in to the scan input of a chain's first flop was timed against a
functional clock (-17.9 ns on lnk_clk, -7.4 ns on pix_clk), and hold
repair could not mend them either. The functional constraints have
since dropped that delay, and the placement stage now fails on those
eight endpoints instead::

    FAIL: check_setup: Warning: There are 8 unconstrained endpoints.

With a build-only copy of the functional constraints that bounds
scan_in as scan_out is bounded (16 ns by a maximum delay, no hold), the
whole flow ran to GDS. The figures are at the slow corner.

============================  ===========  ===========  ===========
Figure                        placement    clock tree   global route
============================  ===========  ===========  ===========
lnk_clk worst setup (ns)      1.07         1.23 (all)   1.38 (all)
pix_clk worst setup (ns)      2.93
ring_clk worst setup (ns)     22.04
total negative slack (ns)     0            0            0
worst hold (ns)                            0.10         0.13
overflow (tracks)                                       8 on 7 edges
============================  ===========  ===========  ===========

Placement and later stages time with ideal clocks before the tree and
propagated clocks after it. Between placement and the tree, setup is
reported for all clocks together.

After detailed routing (no router violations) the extracted layout has
1.40 ns of setup slack and 0.07 ns of hold slack at the slow corner.
The routing stage first read the extracted loads without handing them
to the timer, which showed hold at -0.50 ns on the SRAM address pins.
They now pass through a SPEF file.

Open: the functional constraints must bound scan_in before the flow
passes on the committed files. The pix_clk tree has 0.69 ns of skew
against a budget of 0.6 ns. The fast corner and the shift mode were
not timed in the flow.
