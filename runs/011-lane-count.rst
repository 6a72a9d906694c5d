..
   ----------------------------------------------------------------------
   011-lane-count.rst    Cell count at each lane count
   ----------------------------------------------------------------------

Run 011: lane count
===================

The lane count ``LANES`` may be 6 to 8, and is to be set where the placed
cell count comes nearest the planned 31,000. Synthesis was run with the
committed script and constraints at each value, the value set by a
parameter on the RTL read in a scratch copy of the script (under
``build/lanes/``), and the cells counted by ``flow/netlist_cells.py``.

=========  ==============  ===============  ==========  ==================
LANES      cells           without buffers  flip-flops  placed (run 010)
=========  ==============  ===============  ==========  ==================
8          22,986          21,724           3,801       28,564
7          23,860          22,640           3,961       not placed
6          refused         \-               \-          \-
=========  ==============  ===============  ==========  ==================

Seven lanes come out larger than eight. Below eight lanes the read side
must wait for lane credit and each lane FIFO holds 16 bytes instead of
8, and dealing byte pairs over seven lanes needs wider selection than
over eight. Seven lanes also drain a RAW12 line in about 546 cycles,
over the 540 that the specification allows. Six lanes stop at
elaboration::

    ERROR: [SV-245] rtl/lnk_datapath.sv:244: $error the assertion fails

The first assertion allows 7 and 8 lanes only, and the second holds the parity schedule of the Reed-Solomon blocks,
which needs at least 26 bytes in the last block of a lane. With six
lanes a RAW10 lane ends on a block of 20 or 22 bytes.

``LANES`` stays at 8. It is the only value that meets the drain limit,
and the 28,564 placed cells are the nearest to 31,000 that a supported
value gives once the drain limit is kept. Seven lanes would add about
900 cells and miss the drain.
