..
   ----------------------------------------------------------------------
   029-ring-reset-gate.rst    Gate-level ring reset across a load edge
   ----------------------------------------------------------------------

Run 029: ring reset across a shadow's load edge, gate level with SDF
======================================================================

In release 2.3 the ring's synchronized reset clears each destination's
request synchronizer and acknowledge, and with them the shadow's load enable
(``req_sync & ~ack``), asynchronously. A ``ring_rst_n`` that falls in the load
cycle of a push with a new value therefore changes the shadow's ``D`` pins
near the load edge, at a different time on each bit (design review X1). RTL
simulation cannot show this, so ``make ring-reset-gate`` runs the sweep on
the final netlist with the layout's delays and the cells' timing checks.
This record shows it failing on release 2.3's final netlist, as it must
(review K5). Release 2.4's layout does not exist yet, so no passing run is
recorded here.

1. Method
---------

The SDF of each corner is written by the layout tool from the netlist, the
corner's Liberty and sign-off's extraction (``checks/gate_sdf.tcl``), one
corner a session, with the arcs from reset pins included. The slow corner
takes the late delays and the fast corner the early ones. The simulator
annotates it on the netlist with the kit's cell models, their negative
setup and hold limits, and a notifier that turns a violating flop's output
unknown (``SIMULATE_SDF`` in ``tools/tools.mk``). The timing checks of the
23 synchronizer first stages (``stage1`` of every ``sync_2ff``, stage 0 of
every ``reset_sync``) are taken out of the SDF, since those flops may go
metastable by design. Every other flop keeps them.

The bench (``tb/ring_load_tb.sv``) drives the ports as the top-level bench
does, with ``lnk_clk`` at the 140 MHz grade's 7.1428 ns. With delays, the
flops' clock pins leave their unknown start before their ``D`` pins have
settled, which turned every random start value unknown, so each power-up
first loads random values into every flop by scan shift (498 shifts, the
longest chain holding 482 flops), then follows the Integration Notes'
order of releases. Each case writes ``CONFIG`` = 0x00FF0107 (``raw10``,
``mirror`` and ``test_pattern`` set, lane 0 enabled alone, every lane
inverted), so that every field leaves its reset value. The load edge is
the shadow flops' clock pin edge after the one on which a ``D`` pin first
differs from its ``Q``. ``ring_rst_n`` falls at that edge plus the case's
offset.

The first case resets the ring 1.5 ns after the load enable rises and
gives the delay from the ``ring_rst_n`` pin to each ``D`` pin. From it the
sweep takes offsets in steps of 0.05 ns, from the latest bit arriving
0.6 ns ahead of its load edge to the earliest arriving 0.3 ns after it.
Each case then checks that every shadow bit is known and that the shadow,
as a whole word, holds ``CONFIG``'s reset value or the pushed value, half
a period after the load edge and on every later edge while a packet is
sent under the reset. That packet must carry its link fields (format,
lanes, polarity) from one of the two values and its pixels (mirror, test
pattern) from one of the two. After the release the shadow and ``CONFIG``
must read the reset value and a second packet must follow it. A case that
fails is followed by a new power-up.

2. Results on release 2.3
-------------------------

The table gives the sweep on release 2.3's final netlist (sha256
``8b4c9a7d``, from DEF ``d41150ba``) with run 028's sign-off extraction,
``make ring-reset-gate-2.3 THREADS=4``. The spread is that of the reset's
arrival over the bits whose value the push changes (``lane_enable[0]``
keeps its value).

=======  ======  ==========  ==================  =====  ======  ==============
Corner   Shadow  Spread, ns  Offsets, ns         Cases  Failed  Unknown/mixed
=======  ======  ==========  ==================  =====  ======  ==============
slow     lnk     0.880 (16)  -3.683 to -1.903    37     21      21
slow     pix     0.120 (2)   -2.840 to -1.820    22     6       6
fast     lnk     0.330 (16)  -1.833 to -0.603    26     8       8
fast     pix     0.040 (2)   -1.490 to -0.550    20     2       1
=======  ======  ==========  ==================  =====  ======  ==============

The target passed (exit 0) in 5 min 10 s at four threads, 1071 s of
simulation, since every corner showed an unknown or mixed shadow. Some of
its lines:

.. code-block:: text

   slow lnk: FAIL, 37 cases, 21 failed, 21 with an unknown or mixed shadow, 218.1 s
       arrival spread 0.880 ns over 16 bits, offsets -3.683 to -1.903 ns
       offset  -3.383 ns, arrivals -1.180 to -0.300 ns: shadow unknown bits 2, ...
       offset  -3.283 ns, arrivals -1.080 to -0.200 ns: shadow mixed, bits 0 3 4 5 6 7 8 9 10 11 12 13 14 15 16 at their reset value, ...
       offset  -2.883 ns, arrivals -0.680 to  0.200 ns: shadow mixed, bits 0 9 10 11 12 13 at their reset value, ...
       offset  -2.683 ns, arrivals -0.480 to  0.400 ns: shadow unknown bits 9 10 11 12 13, ...
   slow pix: FAIL, 22 cases, 6 failed, 6 with an unknown or mixed shadow, 121.7 s
       offset  -2.440 ns, arrivals -0.320 to -0.200 ns: shadow unknown bits 0, ...
   fast lnk: FAIL, 26 cases, 8 failed, 8 with an unknown or mixed shadow, 121.8 s
       offset  -1.333 ns, arrivals -0.430 to -0.100 ns: shadow mixed, bits 0 3 4 5 6 7 8 9 10 11 12 13 14 15 16 at their reset value, ...
   fast pix: FAIL, 20 cases, 2 failed, 1 with an unknown or mixed shadow, 88.1 s
       offset  -0.990 ns, arrivals -0.140 to -0.100 ns: shadow unknown bits 1, ...
       259188.100 ns  FAULT  offset -0.590 ns: packet under the reset link fields of no CONFIG value (RAW12, lanes 00000001, polarity 11111111)
   ring_reset_gate must fail: pass, an unknown or mixed shadow bit at every corner

The lnk shadow's bits are ``raw10`` (0), ``lane_enable`` (1 to 8) and
``lane_invert`` (9 to 16), the pix shadow's ``mirror`` (0) and
``test_pattern`` (1). A mixed link shadow is also seen in its packets, in
14 cases, for example at the fast corner:

.. code-block:: text

   156386.900 ns  FAULT  offset -1.333 ns: packet under the reset link fields of no CONFIG value (RAW12, lanes 11111101, polarity 00000000)
   202310.860 ns  FAULT  offset -1.233 ns: packet under the reset link fields of no CONFIG value (RAW12, lanes 11111101, polarity 11100000)

The last fast pix line is a link shadow mixed by the same reset,
whose own load edge fell close to the pixel one, and which only the packet
shows. An unknown ``raw10`` or lane bit turns the lane words unknown until
the next power-up.

3. What was not checked
-----------------------

- No passing run is recorded, since release 2.4's final layout does not
  exist yet. The target takes it with ``GATE_NETLIST``, ``GATE_SPEF_SLOW``
  and ``GATE_SPEF_FAST``, which default to this checkout's final netlist and
  sign-off's extraction of it.
- The arrival figures are the first change of each ``D`` pin to its hold
  value after the reset, from the first case. Some cases failed with every
  bit arriving after the load edge by that figure (lnk bit 11 at 0.02 to
  0.9 ns, pix bit 1 at 0.08 to 0.2 ns), with a setup violation in the
  simulator's report, so a ``D`` pin can move earlier than that figure.
  The spreads therefore differ from the review's 0.704 and 0.245 ns.
- Every pair of neighbouring offsets gave the same result, which the
  0.09 ns between a flop's setup and hold limits allows.
- The layout tool reported 671 drivers without extracted wires, and these
  were not looked at.
- One grade (140 MHz) and one seed were run. The release of ``ring_rst_n``
  and the destinations' recovery against it are not swept.
