..
   ----------------------------------------------------------------------
   013-channel-mouth-overflow.rst    Global route overflow at the middle channel
   ----------------------------------------------------------------------

Run 013: overflow at the mouth of the middle SRAM channel
=========================================================

The committed flow ends global routing with overflow, which detailed
routing then clears with no violation (runs 007, 010)::

    [INFO GRT-9038] Overflow: 52 tracks on 46 gcell edges, 0 edges short of tracks.

Every overflowing gcell lies at x = 813.6 to 820.8 um, the east end of
the channel between ``bank0_slice1`` and ``bank1_slice1`` (y = 990.9 to
1,110.8 um), short of horizontal tracks by 3 in each gcell::

    capacity:19 usage:22 congestion:3  bbox = (813.6000, 1000.8000) - (820.8000, 1008.0000)

The nets there are the packer's byte registers and the capture
registers of the middle pair. The packer sits in the middle channel,
midway between the three pairs, so its 96 output bits and the middle
pair's capture data all leave through that one mouth eastward, on the
horizontal layers Metal3 and Metal5. The flow reserves half of Metal3
in global routing, to keep detailed routing fast.

Two runs in a scratch build changed only that reserve. Each rebuilt the
flow through global routing in about 15 s.

=======================  ==================  ==================  ==================
Metal3 reserve           0.5 (committed)     0.4                 0.3
=======================  ==================  ==================  ==================
overflow (tracks)        52 on 46 edges      14 on 14 edges      1 on 1 edge
setup, func slow (ns)    1.29                1.28                1.26
hold, func fast (ns)     0.10                0.10                0.10
=======================  ==================  ==================  ==================

A region adjustment over the channels was tried first and made it
worse (227 tracks), since it reduces the capacity further on top of the
layer's own reserve.

The reserve was not changed. The committed layout is signed off (runs
010 and 012), its detailed routing ends with no violation, and the
lowest reserve still leaves one track over. The overflow stays open:
a clean global route needs less traffic through the middle mouth (the
packer east of the column, or a wider middle channel), which is a
floorplan change for a later round, with a new sign-off.
