..
   ----------------------------------------------------------------------
   008-eco-stage.rst    Repair on the routed database
   ----------------------------------------------------------------------

Run 008: ECO stage after routing
================================

The sign-off run on the layout of run 007 (run 009) timed hold at the
fast corner on minimum wires, at 0.88 times the extracted capacitance,
and found 0.007 ns on an SRAM data input, where the flow's own
extraction had read 0.03 ns::

    slack  min  hold  0.007040  u_buffer.u_bank0_slice0.u_sram/A_DIN[2]  u_write_unit.sram_data[2]$_DFF_P_/Q

The route stage extracts one set of wires for both corners, so a hold
end that is clean in the flow can be short at sign-off by 0.02 to
0.03 ns. ``flow/eco.tcl`` now runs between routing and fill, and the
final DEF and GDS come from it. It reads the route stage's extraction,
or sign-off's files for each corner when ``ECO_PARASITICS`` names their
folder, and looks for setup under 0 ns, hold under 0.05 ns, slew,
capacitance or fanout over their limits, router markers and antenna
faults. Only what is found is repaired, on an incremental global route.
Cells that the repair did not touch are locked during legalization,
the wires of every net whose pins changed or moved are removed, and
the router and antenna repair run up to three rounds. A layout with
nothing to repair is written out unchanged.

The stage was tried on three layouts. The first two are the routed
layout of the build-only constraints copy, which read 0.027 ns of
hold on the flow's wires, once with the flow's extraction and once with
sign-off's. The third is the committed flow.

==========================  ===============  ===============  ===============
Figure                      flow's wires     sign-off's       committed flow
==========================  ===============  ===============  ===============
hold before (ns)            0.027            0.007            0.055
cells added or resized      114 + 5          122 + 6          none
nets routed again           195              212              none
router markers after        0                0                0
antenna faults after        0                0                0
hold after, fast (ns)       0.102            0.102            0.055
hold after, slow (ns)       0.222            0.198            0.132
setup after, slow (ns)      1.226            1.226            1.286
==========================  ===============  ===============  ===============

The router started from 24 markers (21 shorts and 3 spacing faults on
Metal2) where the new hold buffers met old wires, and cleared them in
one more pass. On the committed flow nothing was under its margin, and
the ECO's DEF is byte for byte that of the route stage. A second run of
the stage on its own output of the first trial also did nothing.

With sign-off's files the stage read exactly sign-off's 0.007 ns. The
hold repair pads every end it touches to about 0.10 ns, twice the
margin asked for, which costs about 0.1 % of cell area.

The limit repair was tried once with a fanout limit of 6 in a build-only
copy of the constraints. It buffered 1,800 nets, and the router closed
all 766 markers that this left. The 165 pins still over the limit were
all clock tree buffers, which the repair leaves to the tree builder, so
a limit broken on a clock net is not mended by this stage. Setup fell
from 1.226 to 0.815 ns in that trial and stayed above its margin, so no
setup repair followed.

Sign-off's timing groups on the committed flow (slack, electrical and
clocks) all pass, with 1.259 ns of setup at the slow corner and
0.049 ns of hold at the fast corner on minimum wires::

    slack  min  hold  0.048798  u_buffer.u_bank1_slice2.u_sram/A_DIN[4]  u_write_unit.sram_data[68]$_DFF_P_/Q

Open: the fast corner keeps only 0.049 ns of hold at sign-off. An ECO
with ``ECO_PARASITICS`` pointing at a sign-off run would pad it, at the
cost of a second sign-off on the new layout.
