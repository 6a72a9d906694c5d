..
   ----------------------------------------------------------------------
   005-power-grid-metal5-aligned.rst    Metal5 straps over their own rails
   ----------------------------------------------------------------------

Run 005: Metal5 straps over rails of their own net
==================================================

Run 001 took the failure of the grid generator for a via stack of one
net blocked by a Metal5 strap of the other. To test that, the core
grid got horizontal Metal5 straps 2.0 um wide, each centred on a rail
of its own net (VDD on the rail at 15.12 um, VSS nine rows higher,
both repeated every 20 rows), joined to the TopMetal1 straps, with the
rails still joined to TopMetal1 by a stack.

The generator failed again, this time at every strap::

    [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (1344.0000, 22.9000) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (10.0800, 41.3600) - (1344.0000, 56.9200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each band is about 15.6 um high and centred on a Metal5 strap, and it
names the strap's own net. So the rails next to a Metal5 strap are left
unjoined whatever the strap's net, and the cause is not a crossing of
the other net. The generator appears to take the Metal5 straps as the
next grid layer above the rails, which they run parallel to and never
cross, and then cannot place the rail connection in their bands.

==========================  ===============  ================  ===============
Grid                        run 001          this run          kept
==========================  ===============  ================  ===============
Metal5 in the core          pitch 75.6 um    over own rails    none
bands left unjoined         3                93                0
grid built                  no               no                yes
==========================  ===============  ================  ===============

The SRAM-only Metal5 grid of run 001 stays. The rails join TopMetal1
directly, and nothing is drawn on TopMetal2 (``checks/topmetal2.py``).
The static drop has not been measured yet.
