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
(review K5), and passing on release 2.4's.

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
sweep takes offsets from the latest bit arriving 0.6 ns ahead of its load
edge to the earliest arriving 0.3 ns after it. The step is 0.05 ns, or 0.8
of the narrowest time between a shadow flop's setup and hold limit in the
SDF where that is less, in whole 10 ps: 0.0767 ns gives 0.05 ns at the
slow corner and 0.0268 ns gives 0.02 ns at the fast corner. A wider step
can pass a bit's window between two cases, and did: at 0.09 ns the fast pix
sweep passed all 12 cases.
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

=======  ======  ==========  ==================  =====  =====  ======  ==============
Corner   Shadow  Spread, ns  Offsets, ns         Step   Cases  Failed  Unknown/mixed
=======  ======  ==========  ==================  =====  =====  ======  ==============
slow     lnk     0.880 (16)  -3.683 to -1.903    0.05   37     21      21
slow     pix     0.120 (2)   -2.840 to -1.820    0.05   22     6       6
fast     lnk     0.330 (16)  -1.833 to -0.603    0.02   63     19      19
fast     pix     0.040 (2)   -1.490 to -0.550    0.02   49     9       4
=======  ======  ==========  ==================  =====  =====  ======  ==============

Of the 171 cases, 116 passed, those at either end of each sweep among
them, with the shadow at the reset value where every bit arrives early, at
the pushed value where every bit arrives late, and the packets following
it. The target passed (exit 0) in 7 min 6 s at four threads, 1660 s of
simulation, since every corner showed an unknown or mixed shadow. Some of
its lines:

.. code-block:: text

   slow shadow flops' narrowest setup to hold window 0.0767 ns, steps of 0.050 ns
   fast shadow flops' narrowest setup to hold window 0.0268 ns, steps of 0.020 ns
   slow lnk: FAIL, 37 cases, 21 failed, 21 with an unknown or mixed shadow, 204.8 s
       arrival spread 0.880 ns over 16 bits, offsets -3.683 to -1.903 ns
       offset  -3.383 ns, arrivals -1.180 to -0.300 ns: shadow unknown bits 2, ...
       offset  -3.283 ns, arrivals -1.080 to -0.200 ns: shadow mixed, bits 0 3 4 5 6 7 8 9 10 11 12 13 14 15 16 at their reset value, ...
       offset  -2.883 ns, arrivals -0.680 to  0.200 ns: shadow mixed, bits 0 9 10 11 12 13 at their reset value, ...
       offset  -2.683 ns, arrivals -0.480 to  0.400 ns: shadow unknown bits 9 10 11 12 13, ...
   slow pix: FAIL, 22 cases, 6 failed, 6 with an unknown or mixed shadow, 103.7 s
       offset  -2.440 ns, arrivals -0.320 to -0.200 ns: shadow unknown bits 0, ...
   fast lnk: FAIL, 63 cases, 19 failed, 19 with an unknown or mixed shadow, 312.1 s
       offset  -1.333 ns, arrivals -0.430 to -0.100 ns: shadow mixed, bits 0 3 4 5 6 7 8 9 10 11 12 13 14 15 16 at their reset value, ...
       offset  -1.173 ns, arrivals -0.270 to  0.060 ns: shadow unknown bits 3 4 5 6 7 8, ...
       offset  -1.073 ns, arrivals -0.170 to  0.160 ns: shadow mixed, bits 0 at their reset value, ...
   fast pix: FAIL, 49 cases, 9 failed, 4 with an unknown or mixed shadow, 217.4 s
       offset  -1.010 ns, arrivals -0.160 to -0.120 ns: shadow unknown bits 1, ...
       offset  -0.970 ns, arrivals -0.120 to -0.080 ns: shadow unknown bits 0, ...
   ring_reset_gate must fail: pass, an unknown or mixed shadow bit at every corner

The lnk shadow's bits are ``raw10`` (0), ``lane_enable`` (1 to 8) and
``lane_invert`` (9 to 16), the pix shadow's ``mirror`` (0) and
``test_pattern`` (1). A mixed link shadow is also seen in its packets, in
24 cases, for example at the fast corner:

.. code-block:: text

   343711.420 ns  FAULT  offset -1.313 ns: packet under the reset link fields of no CONFIG value (RAW12, lanes 11111101, polarity 00000000)
   389642.520 ns  FAULT  offset -1.273 ns: packet under the reset link fields of no CONFIG value (RAW12, lanes 11111101, polarity 11100000)

The five fast pix cases that failed with the pix shadow whole fail on the
link shadow, which the same reset cut where its own load edge fell close to
the pixel one, and which only the packets show. An unknown ``raw10`` or
lane bit turns the lane words unknown until the next power-up.

3. Results on release 2.4
-------------------------

Release 2.4 takes the ring's reset out of both destinations, so the first
case moved no shadow ``D`` pin and the sweep first stopped on it with
"no D pin moved after the reset". Where no ``D`` pin moves, the sweep is
now centred on the load edges of the shadow's bits and spans release 2.3's
arrival spread from section 2 (0.880 and 0.120 ns at the slow corner, 0.330
and 0.040 ns at the fast corner) with the same margins of 0.6 ns before and
0.3 ns after. Every case records how many ``D`` pins moved between the
reset and the load edge, as a finding rather than a fault, and every other
check is kept. On release 2.3 the sweep is placed by the arrivals as
before, and ``make ring-reset-gate-2.3 THREADS=4`` gave again the case
counts of section 2 (exit 0, 255 s in the sweep).

The table gives the sweep on release 2.4's final netlist (sha256
``b957a1ff``) with sign-off's extraction at 140 MHz, ``make ring-reset-gate
THREADS=4`` with ``GATE_NETLIST``, ``GATE_SPEF_SLOW`` and ``GATE_SPEF_FAST``
pointing at copies of them. The load edges are those of the shadow's bits
after bit 0's, and the cases are those of the sweep, without the first.

=======  ======  ==========  ================  ================  =====  =====  ======  ==============
Corner   Shadow  Window, ns  Load edges, ns    Offsets, ns       Step   Cases  Failed  No D pin moved
=======  ======  ==========  ================  ================  =====  =====  ======  ==============
slow     lnk     0.880       -0.020 to 0       -1.060 to 0.740   0.05   37     0       37
slow     pix     0.120       0 to 0            -0.660 to 0.390   0.05   22     0       22
fast     lnk     0.330       -0.010 to 0.020   -0.775 to 0.485   0.02   64     0       64
fast     pix     0.040       0 to 0            -0.620 to 0.320   0.02   48     0       48
=======  ======  ==========  ================  ================  =====  =====  ======  ==============

Each of the 171 cases and the four first cases held the pushed value in
the shadow on every edge under the reset, with the packets following
``CONFIG``, and the reset value after the release. The target passed in
177 s, 687 s of simulation. Some of its lines:

.. code-block:: text

   slow shadow flops' narrowest setup to hold window 0.0768 ns, steps of 0.050 ns
   fast shadow flops' narrowest setup to hold window 0.0269 ns, steps of 0.020 ns
   slow lnk: pass, 38 cases, 0 failed, 0 with an unknown or mixed shadow, 79.3 s
       no D pin moved after the reset in the first case, window 0.880 ns around the load edges at -0.020 to 0.000 ns, offsets -1.060 to 0.740 ns, steps of 0.050 ns
       finding: no D pin moved after the reset in 38 of 38 cases
   fast pix: pass, 49 cases, 0 failed, 0 with an unknown or mixed shadow, 95.9 s
       finding: no D pin moved after the reset in 49 of 49 cases
   ring_reset_gate: pass

The simulator's timing check report holds one violation in each fast
corner run, a setup of ``u_lnk_snapshot.copy[21]`` short by one unit of
the report at its time 24, at the start of power-up and before the scan
load, which lies in no case's window.

4. What was not checked
-----------------------

- Release 2.4's netlist has 29 synchronizer first stages without timing
  checks and 700 drivers without extracted wires, which were not examined.
- The checks that the runner adds for a sweep centred on the load edges
  (the window and both ends against release 2.3's spread) have not been
  seen to fail on a bad input.
- The arrival figures are the first change of each ``D`` pin to its hold
  value after the reset, from the first case. Some cases failed with every
  bit arriving after the load edge by that figure (lnk bit 11 at 0.02 to
  0.9 ns, pix bit 1 at 0.08 to 0.2 ns), with a setup violation in the
  simulator's report, so a ``D`` pin can move earlier than that figure.
  The spreads therefore differ from the review's 0.704 and 0.245 ns.
- The layout tool reported 671 drivers without extracted wires, and these
  were not looked at.
- One grade (140 MHz) and one seed were run. The release of ``ring_rst_n``
  and the destinations' recovery against it are not swept.
