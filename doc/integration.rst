===========================
slvsec_tx Integration Notes
===========================

1 Block
=======

slvsec_tx is placed on the readout die as one hard block with its pixel bus to
the west, facing the column sequencer, and its lanes to the east, facing the
PHY. Its outline was fixed at RTL freeze and is derived in the slvsec_tx
Transmitter Specification, section 7.1. The figures that the die needs are
given in the following table, with the origin at the block's south-west corner.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Die                         1,320.00 x 2,101.68 um
Core                        (10.08, 11.34) to (1,309.92, 2,090.34) um
Keep-out                    (1,099.68, 1,878.66) to (1,320.00, 2,101.68) um
Signal layers               Metal2 to Metal5
Supply pins                 TopMetal1
TopMetal2                   not used by the block
==========================  ====================================================

2 Pins
======

Every signal pin lies on the edge of its interface, as placed in the floorplan.
The west and east pins are on Metal3 and the south pins on Metal2. The pins of
each edge are given below, from south to north on the west and east edges and
from west to east on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins and order
   * - West
     - ``pix_clk``, ``pix_data``, ``pix_valid``, ``pix_sol``, ``pix_sof`` and
       ``pix_eof``, within the height of the SRAM column (y = 151.2 um to
       1,950.5 um). The order is left to the pin placer, which puts each pin
       near its input register. In the current layout they lie between
       y = 235.2 um and 1,078.6 um.
   * - East
     - ``lane_word[0]`` to ``lane_word[20*LANES-1]`` in bit order, about
       10.7 um apart, from y = 151.2 um (lane 0) up to 1,858.5 um, 20 um below
       the keep-out, with ``lnk_clk`` between the two halves of the lanes
       (between ``lane_word[79]`` and ``lane_word[80]`` with 8 lanes).
   * - South
     - ``pix_rst_n``, ``lnk_rst_n``, ``lnk_stop_req``, ``lnk_stop_ack``,
       ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.
       The order is left to the pin placer. In the current layout the resets,
       the ring, the stop handshake and the scan controls lie between
       x = 842.9 um and 986.9 um, and the scan data pins are spread along the
       edge.

The exact position of every pin is in the hand-off DEF. The budgets of the
slvsec_tx Interface Specification, section 2, are counted at the block's pins,
so the die's wiring between the block and its partners falls in the partners'
share.

3 Supplies
==========

The supply pins are the TopMetal1 straps of the block's grid, 2.2 um wide and
running the full height of the core. A ``VDD`` and a ``VSS`` strap lie every
75.6 um, 17 of each net, with the first ``VSS`` strap centred at x = 29.0 um
and the first ``VDD`` strap at x = 66.8 um. The five straps in the keep-out's column
stop at y = 1,877.0 um, just below it. The SRAM supply pins ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` inside the block.

The die must feed every strap at both of its ends at least, which includes the
north ends of the five short straps. It normally connects its TopMetal2 grid to
the straps along their length with TopVia2. TopMetal2 belongs to the die, and
the die may route over the whole block on it, keeping 5 um between TopMetal2
lines where one is wider than 5 um and they run side by side for over 50 um.
The block's static drop is derived from the straps inward (slvsec_tx
Transmitter Specification, section 8), so any drop in the die's grid adds to
it. The block's power in the workload is given in section 12 of that document.

4 Keep-out
==========

The north-east corner of the block is a keep-out, a square of a sixth of the
die's width on a side, 220.3 um by 223.0 um after snapping to whole sites and
rows. The block places no cell, wire, via or grid in it on any layer up to
TopMetal1. It is reserved for the die's process monitor and temperature diode,
which must sit next to the PHY to track it. Their wiring can leave the keep-out
to the north or east, on any layer, or over the block on TopMetal2.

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

Outside power-up the resets are meant to be applied one domain at a time. A
combined reset between 100 ns and 600 ns may or may not clear the buffer
(slvsec_tx Interface Specification, section 7.2). A ``lnk_rst_n`` in a packet
makes the line be sent again, which at the full line rate can cost a later line
(slvsec_tx Transmitter Specification, section 6.6).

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

7 Hand-off views and builds
===========================

The layout flow is driven by make from a clean checkout, and the tools that run
each step are listed in ``tools/README.rst``. ``make handoff`` runs synthesis,
floorplan, scan flops, power grid, placement with the chains, clock trees,
routing, the ECO stage and fill, and writes the views below into
``build/flow/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Content
   * - GDS
     - ``slvsec_tx.gds``
     - The routed block with fill, merged with the cell and SRAM layouts.
   * - LEF
     - ``slvsec_tx.lef``
     - The abstract of the block: outline, pins, and each used layer blocked
       over the die.
   * - Netlist
     - ``slvsec_tx.v``, ``slvsec_tx_power.v``
     - The routed Verilog netlist with the scan chains, without and with the
       supply connections.
   * - SPEF
     - ``slvsec_tx.spef``
     - The parasitics of the routed layout, extracted with the kit's nominal
       rules.
   * - Liberty
     - ``slvsec_tx_slow.lib``, ``slvsec_tx_typ.lib``, ``slvsec_tx_fast.lib``
     - One timing view a corner, each written in a session of its own from the
       functional constraints without their driving cell.
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - The constraints of the ``func`` and ``shift`` modes, with the clocks,
       port budgets and the bounds of every crossing.

The timing views leave out path exceptions that name ``-through`` or ``-to``
points inside the block, so they are pessimistic on the bounded crossings.
Sign-off extracts the parasitics of each corner on its own, and its reports
(``build/signoff/slvsec_tx/``) and the recovery and removal reports of every
domain (``build/flow/checks/reset/``) are handed over with the views. The
results of the stop and restart run are printed by ``make bench``
(``+test=stop_restart``).

The make targets are listed below. A stage runs again only when the content of
its inputs changes. ``THREADS`` sets the thread count of each tool (4 unless
set).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``,
       ``eco``, ``gds``
     - The flow up to that stage, under ``build/flow/``. ``floorplan`` runs
       through the scan flops and the power grid.
   * - ``handoff``
     - The hand-off views above, under ``build/flow/handoff/``.
   * - ``picture``, ``route-picture``
     - Pictures of the placed and the final layout.
   * - ``ci-flow``
     - Synthesis through placement, which fails on an unconstrained endpoint,
       an unmatched constraint, an illegal macro or an open supply pin.
   * - ``check-layout``
     - The clock tree limits and reset timing in every scene, and no shape on
       TopMetal2.
   * - ``signoff``
     - The whole sign-off of the final layout.
   * - ``bench``
     - The top-level testbench as sign-off runs it.
   * - ``test``
     - The unit testbenches, the reference model's own tests and its
       comparison with the RTL.
   * - ``model``
     - The protocol models with their planted faults.
   * - ``equivalence``, ``scan-shift``, ``xstate``
     - Equivalence of the placed netlist with the RTL, the scan shift through
       every chain, and the four-state start of the block.
   * - ``ci``
     - Everything that CI runs.
   * - ``clean``
     - Removes ``build/flow/``.
