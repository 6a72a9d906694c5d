===========================
slvsec_tx Integration Notes
===========================

1 Block
=======

slvsec_tx is placed on the readout die as one hard block with its pixel bus to
the west, facing the column sequencer, and its lanes to the east, facing the
PHY. The die is about 1,354 um wide and 2,154 um high, with its origin at the
south-west corner. The outline is derived in the slvsec_tx Transmitter
Specification, section 7.1, and is fixed at RTL freeze. The block uses Metal1 to
Metal5 for signals and TopMetal1 for its supply pins, and draws nothing on
TopMetal2.

2 Pins
======

Every signal pin lies on the edge of its interface. The order along each edge is
given below, from south to north on the west and east edges and from west to
east on the south edge. The west and east pins are on Metal3, and the south pins
on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins and order
   * - West
     - ``pix_clk``, ``pix_data``, ``pix_valid``, ``pix_sol``, ``pix_sof`` and
       ``pix_eof``, spread over the height of the SRAM column. The order within
       the edge is left to the pin placer, which puts each pin near its input
       register.
   * - East
     - ``lane_word[0]`` to ``lane_word[20*LANES-1]`` in bit order, lane 0 at
       the south and the last lane ending 20 um below the keep-out, with
       ``lnk_clk`` between the two halves of the lanes.
   * - South
     - ``pix_rst_n``, ``lnk_rst_n``, ``ring_rst_n``, ``lnk_stop_req``,
       ``lnk_stop_ack``, ``ring_clk``, ``ring_in_*``, ``ring_out_*``,
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.
       The order is left to the pin placer.

The exact position of every pin is in the hand-off LEF. The budgets of the
slvsec_tx Interface Specification, section 2, are counted at the block's pins, so
the die's wiring between the block and its partners falls in the partners' share.

3 Supplies
==========

The supply pins are the TopMetal1 straps of the block's grid, ``VDD`` and
``VSS``, 10 um wide and running the full height of the core, with a strap of
each net every 100 um. The straps above the keep-out's column stop at its
south edge. The die connects its TopMetal2 grid to these straps along their
length with TopVia2. TopMetal2 belongs to the die, and the die may route over
the whole block on it, keeping 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for over 50 um. The block's static drop is
derived from the straps inward, so any drop in the die's grid adds to it.

The block draws about 60 mW at the typical corner in the workload, an estimate
that the final power run replaces (slvsec_tx Transmitter Specification,
section 8). The SRAM supply pins ``VDD!`` and ``VDDARRAY!`` are joined to
``VDD`` inside the block.

4 Keep-out
==========

The north-east corner of the block is a keep-out, a square of a sixth of the
die's width (226 um) on a side. The block places no cell, wire, via or grid in
it on any layer up to TopMetal1. It is reserved for the die's process monitor
and temperature diode, which must sit next to the PHY to track it. Their wiring
can leave the keep-out to the north or east, on any layer, or over the block on
TopMetal2.

5 Clocks and resets
===================

The clocks and resets must meet the requirements below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Requirement
   * - ``lnk_clk``
     - 115 MHz from the PHY PLL. It may be stopped and restarted glitch-free,
       only while ``lnk_stop_ack`` is high.
   * - ``pix_clk``
     - 100 MHz from the column sequencer. It may stop between frames, at least
       4 edges after the beat with ``pix_eof``.
   * - ``ring_clk``
     - 25 MHz from the sensor controller, free running.
   * - ``scan_clk``
     - 25 MHz from the tester, used in shift only. It may be held low in
       ``func``.
   * - ``pix_rst_n``, ``lnk_rst_n``, ``ring_rst_n``
     - Asynchronous, active low, each at least 8 edges of its own clock with
       that clock running. Each may be applied alone at any time.
   * - Power-up
     - All three resets low, with all clocks running, and ``pix_rst_n`` and
       ``lnk_rst_n`` low together for at least 600 ns. This clears the line
       buffer and the registers that no single reset touches. Configuration is
       written over the ring after ``ring_rst_n`` rises.
   * - Stop handshake
     - The PHY raises ``lnk_stop_req`` in frame blanking, stops ``lnk_clk``
       only after ``lnk_stop_ack`` is high, restarts it and then lowers the
       request. It synchronizes ``lnk_stop_ack`` itself.

A combined reset shorter than 600 ns may or may not clear the buffer. Outside
power-up the resets are meant to be applied one domain at a time. A
``lnk_rst_n`` in a packet makes the line be sent again, which at the full line
rate can cost a later line (slvsec_tx Transmitter Specification, section 6.6).

6 Scan
======

The block holds eight scan chains, which the layout flow stitches by location
after placement. Each chain lies in one clock domain and starts at ``scan_in[i]``
and ends at ``scan_out[i]``. No chain ends on the first stage of a synchronizer.
The modes are given below.

==============  =============  ===========  ==========================================
Mode            ``scan_mode``  ``scan_en``  Behaviour
==============  =============  ===========  ==========================================
``func``        0              0            each domain on its own clock
``shift``       1              1            every register on ``scan_clk``, resets
                                            held inactive, clock gates open
==============  =============  ===========  ==========================================

Both pins must be static within a mode. Only these two modes are timed, and
capture is left to the die's test plan. The chain order and lengths are in the
hand-off netlist, and equivalence of the netlist with the RTL is proved with
``scan_en`` at 0.

7 Hand-off views
================

The views handed to the die are listed below. ``make handoff`` builds them from
a clean checkout, through the whole flow, into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The routed block with fill, merged with the cell and SRAM layouts.
   * - LEF
     - The abstract with the outline, pins, supply straps and obstructions,
       including the keep-out.
   * - Liberty
     - Timing views of the block at the slow, fast and typical corners.
   * - Netlist
     - The routed Verilog netlist with the scan chains, and one with power pins
       for LVS.
   * - SPEF
     - The extracted parasitics at each corner.
   * - SDC
     - The constraints of the ``func`` and ``shift`` modes, with the clocks,
       port budgets and the bounds of every crossing.

The timing, recovery and removal reports and the results of the stop and restart
run are handed over with the views.
