..
   ----------------------------------------------------------------------
   006-modes-and-corners.rst    Repair in both modes at both corners
   ----------------------------------------------------------------------

Run 006: both modes at both corners
===================================

From the clock tree on, each stage now times four scenes: the
functional and shift constraints, each at slow_1p08V_125C and at
fast_1p32V_m40C (the SRAM's fast view is at -55 C). Setup and hold are
repaired in all four at once, with 0.1 ns of hold margin. The constraints
are read again after the tree, so that the port budgets count the
insertion delay. No crosstalk buffering is asked for.

The first run on the current RTL failed setup by 1.25 ns at the slow
corner after global routing::

    Startpoint: u_write_unit.clear_taken$_DFFE_PP_ (clocked by pix_clk)
    Endpoint:   u_lnk_datapath.raw10$_DFFE_PP_ (clocked by lnk_clk)
    -1.25   slack (VIOLATED)

``clear_taken`` is a new pix_clk register that the link side reads
beside the synchronized clear acknowledge, and the functional
constraints have no bound for it yet, so it is timed as a synchronous
path on the nearest edges of the two clocks. The run below used a copy
of the constraints, kept under ``build/``, that bounds it to one
lnk_clk period with no hold check, as for the bank metadata.

Before the tree the shift mode missed hold by up to 1.86 ns at every
input, since its input delays of 0 ns count from the clock pin. Hold
repair now pads them in both modes; the pixel inputs take about the
pix_clk insertion delay in the functional mode too. The figures below
are the worst slacks in ns.

============  ==========  ==========  ==========  ==========
Scene         tree        global      routed      routed
              setup/hold  setup/hold  setup       hold
============  ==========  ==========  ==========  ==========
func_slow     1.27/0.22   1.25/0.20   1.25        0.06
func_fast     3.03/0.10   3.18/0.10   3.24        0.02
shift_slow    18.25/0.22  18.41/0.20  18.39       0.06
shift_fast    20.35/0.10  21.03/0.10  20.99       0.02
============  ==========  ==========  ==========  ==========

Global routing ended with 2 gcell edges over their adjusted capacity
by 2 tracks, with free tracks on each, and detailed routing with no
violation and no antenna fault. Hold repair added 722 delay cells.

Open: the routed figures use one extraction with the flow's rules for
both corners, where sign-off takes minimum wires at the fast corner,
so the 0.02 ns of fast hold may not hold there.
