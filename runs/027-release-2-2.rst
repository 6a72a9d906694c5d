..
   ----------------------------------------------------------------------
   027-release-2-2.rst    Release 2.2, lane clock gates, both grades
   ----------------------------------------------------------------------

Run 027: release 2.2 at 140 and 115 MHz
========================================

Release 2.2 has release 2.1's function, ports, registers and ``ID``
(0x5EC00508), with eight clock gates a lane on the lanes' code stage
registers: parity A, parity B, the two Reed-Solomon remainders and the FIFO
store by pairs of entries. It is built again from RTL on the outline, pins
and keep-out of the 2.x releases, and one layout is signed off at 140 MHz
(``signoff/slvsec_tx-140.toml``) and at 115 MHz (``signoff/slvsec_tx.toml``).
Run 027 also holds the power budget of release 2.1 (``027-power-budget.txt``),
from which the levers were chosen, the power split of release 2.2
(``027-power-2-2.txt``) and the release table (``027-release-builds.txt``).

The final layout (``build/flow/final/slvsec_tx.def``, DEF sha256
``22103ed37892cbc3``) passed sign-off at both grades with ``--record``, which
wrote 20 rows each under ``slvsec_tx-140`` and ``slvsec_tx`` in
``runs/signoff.csv``::

    signoff run signoff/slvsec_tx-140.toml --record
    PASS  rtl          7 of 7 items passed, 427 s
    PASS  slack        36 of 36 items passed, 838 s
    PASS  power        5 of 5 items passed, 1149 s
    PASS  mutants      2 of 2 items passed, 1381 s
    PASS  drc          3 of 3 items passed, 1446 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS slvsec_tx-140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/slvsec_tx.toml --record
    PASS  slack        36 of 36 items passed, 955 s
    PASS  power        5 of 5 items passed, 969 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS slvsec_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal check compares the power with each configuration's goal, 36.921 mW
against 38.82 mW at 140 MHz and 35.192 mW against 37.04 mW at 115 MHz.

The workload draws 36.92 mW at 140 MHz and 35.19 mW at 115 MHz, against
42.53 and 40.67 mW for release 2.1 (run 025), 13.2% and 13.5% less. The aim
was 5% at 115 MHz (38.63 mW).

Power budget and levers
-----------------------

The budget list of release 2.1 (``027-power-budget.txt``, ``make
power-budget``) splits sign-off's figure by group with the layout tool's
power analysis on the workload's activity and sign-off's parasitics. The split
came within 0.61% of sign-off's total at both grades once the unconditional
internal power groups that sign-off adds on the scan flops' pins were counted
(5.75 mW at 115 MHz). The clock network drew 21.10 mW of the 40.42 mW at
115 MHz, and the ``lnk_clk`` register clock pins alone 11.17 mW. The lanes'
parity, remainder and FIFO registers (2,080 flops) sat behind each lane's
``busy`` gate, open on 72% of the edges, while they load on 12% to 53%.

The list's levers summed to 6.45 mW at 115 MHz. The four lane levers were
taken, 4.030 mW at 115 MHz and 4.112 mW at 140 MHz by the list. The gate on
the capture registers (0.83 mW) was left out, since its clock leaves set the
SRAM read setup and the skew at 140 MHz. The goals were set from the levers'
measured parts alone, 38.82 and 37.04 mW, before any power figure of release
2.2 was read (design review G1), and the 0.40 mW of hold multiplexers that
synthesis would drop was counted as an estimate only.

The power split of release 2.2 (``027-power-2-2.txt``) came within 0.72% of
sign-off's figure at both grades. Its groups are compared with release 2.1's
in the following table, in sign-off's reading in mW. The s-o columns of both
lists are used throughout.

============================================  ========  ========  ========  ========  ========  ========
Group                                         2.1, 115  2.2, 115  Change    2.1, 140  2.2, 140  Change
============================================  ========  ========  ========  ========  ========  ========
``lnk_clk`` register clock pins               11.165    7.216     -3.949    12.404    8.374     -4.030
``lnk_clk`` tree cells                        3.381     2.857     -0.524    3.812     3.223     -0.589
``lnk_clk`` clock wire and sink pins          3.407     2.647     -0.760    3.835     3.071     -0.764
``lnk_clk`` clock gates                       0.024     0.193     +0.169    0.027     0.218     +0.191
``pix_clk`` tree cells                        0.871     0.631     -0.240    0.872     0.633     -0.239
rest of the clock network                     2.250     2.186     -0.064    2.258     2.194     -0.064
clock network                                 21.098    15.730    -5.368    23.208    17.713    -5.495
registers, lanes' RS encoders and parity      2.144     2.221     +0.077    2.200     2.270     +0.070
registers, lanes' FIFO                        0.418     1.026     +0.608    0.426     1.042     +0.616
registers, the rest                           2.623     2.586     -0.037    2.651     2.612     -0.039
registers                                     5.185     5.833     +0.648    5.277     5.924     +0.647
logic, lanes' RS encoders and parity          2.269     1.728     -0.541    2.293     1.747     -0.546
logic, lanes' FIFO                            0.801     0.597     -0.204    0.809     0.604     -0.205
logic, the rest                               3.475     3.459     -0.016    3.512     3.495     -0.017
logic                                         6.545     5.784     -0.761    6.614     5.846     -0.768
SRAMs                                         7.584     7.585     +0.001    7.175     7.175     0.000
leakage                                       0.008     0.008     0.000     0.008     0.008     0.000
block, split in sign-off's reading            40.420    34.939    -5.481    42.283    36.667    -5.616
sign-off's figure                             40.668    35.192    -5.476    42.532    36.921    -5.611
============================================  ========  ========  ========  ========  ========  ========

What became of each lever is given below at 115 MHz. The list's unit table
joins parity A, parity B and the remainders in one unit, so those three
levers are compared together. The expected saving of each lever holds its
gates' cost and its share of the tree, which the last two rows give apart, so
the expected column of those two rows is already counted in the first two.

=======================================  ==========  ==========  ================================================
Lever                                    Expected    Measured    Where it came from
=======================================  ==========  ==========  ================================================
parity A, parity B and RS remainders     2.935 mW    3.161 mW    clock pins 4.634 to 1.937 mW (2.682 expected),
(32 gates, 1,536 flops)                                          logic 0.541 mW less (hold cells, 0.336
                                                                 expected), registers 0.077 mW more
FIFO store by pairs (32 gates, 544       1.095 mW    0.823 mW    clock pins 1.724 to 0.497 mW (1.137 expected
flops)                                                           for the store alone), logic 0.204 mW less,
                                                                 registers 0.608 mW more
the new gates' own power                 -0.221 mW   -0.169 mW   64 new gates, and the 8 ``busy`` gates gone
``lnk_clk`` tree, wire and sink pins     0.033 mW    1.284 mW    the nets below the gates switch only while
                                                                 their gate is open
total                                    4.030 mW    5.099 mW    of a measured fall of 5.481 mW
=======================================  ==========  ==========  ================================================

The clock pin parts came out as the list expected. The gates now pass 11.6%
of the edges to the parity registers, 13.2% to the FIFO pairs and 52.8% to
the remainders (section 5 of ``027-power-2-2.txt``). The FIFO registers draw
0.61 mW more than in release 2.1, because each store flop's D pin now follows
the lane's write pair, where the hold multiplexer of 2.1 held it still between
writes. In the workload at 115 MHz the D pin of lane 0's ``store`` bit 0
switches 40.6 million times a second against 7.5 million in release 2.1, with
the same 7.5 million at its Q. The ``lnk_clk`` tree gave most of the rest,
1.28 mW where the budget counted 0.03 mW of tree cells, those whose every sink
a gate takes. The ``pix_clk`` tree, built again with the layout, draws 0.24 mW
less, with 129 cells mostly of ``buf_2`` and ``buf_4`` at its last level
against 121 mostly of ``buf_8``. At 140 MHz the same parts give 5.226 mW of a
fall of 5.616 mW.

The levers that are left in the list of release 2.2 sum to 2.13 mW at
115 MHz and 2.73 mW at 140 MHz, the capture registers (0.71 and 0.95 mW) and
the configuration shadows and status holds (0.47 and 0.52 mW) first.

Clock gates and the ``lnk_clk`` tree
------------------------------------

Each new gate is the clock gate wrapper (``sg13g2_slgcp_1``) with ``scan_en``
as its test enable and its registers' load condition as its enable, in place
of their hold multiplexer. The first trial kept each lane's ``busy`` gate and
put the new gates behind it, two gates in series between the root and the
gated registers, and the ``lnk_clk`` tree came out 0.26 ns deeper. Each
enable already implies ``busy`` (the FIFO gates take it into their
enable), so every new gate now takes the lane clock itself and the ``busy``
gate goes, and one gate lies between the root and any register (commit
``2b314ce``). Synthesis gives 19,672 cells in place of 23,293, with 3,849
registers as before and 69 clock gates in place of 13.

On the final layout the ``lnk_clk`` tree has 9 levels and 1,199 cells, 64 of
them the new gates, where release 2.1 had 12 levels and 1,059 cells
(section 3 of both power lists). Its insertion delay at the slow corner is
1.797 ns on sign-off's extraction, against 2.031 ns in release 2.1 (run 026).
The new gates' enables pass sign-off's timing with room, as the table below
gives from the endpoint tables of the 140 MHz run (setup at the slow corner,
hold at the fast corner, ``func``).

==============================  ==============  ===========================================================
Gates                           Setup / hold    Worst path
==============================  ==============  ===========================================================
``u_parity_a_gate``             1.750 / 0.565   ``step[2]`` (lane 4) / ``phase[0]`` (lane 3)
``u_parity_b_gate``             2.127 / 0.561   ``step[2]`` (lane 6) / ``step[4]`` (lane 7)
``u_code_a.u_load_gate``        2.853 / 0.543   ``step[2]`` / ``offset[0]`` (lane 4)
``u_code_b.u_load_gate``        3.031 / 0.545   ``step[2]`` (lane 6) / ``offset[0]`` (lane 2)
``u_fifo.g_pair[k].u_gate``     1.394 / 0.353   ``u_frame.frame_base[2]`` to lane 2, pair 0 /
                                                ``u_fifo.write_pointer[0]`` (lane 7, pair 0)
==============================  ==============  ===========================================================

The FIFO gates' enables come from the framer on another branch of the tree
(design review G3). Their worst setup of 1.394 ns is close to the 1.495 ns
that the same cone had to the store's D pins in release 2.1.

Cut resistances
---------------

Release 2.1's clock wires read up to 0.05 ns faster in the flow's extraction
than in sign-off's, which is how run 025 read a ``lnk_clk`` skew of
0.593 ns where sign-off's extraction gives 0.636 ns (run 026). The stage
databases and the platform's RC script had overwritten the cut layers'
resistances, so the flow's extraction took Via1 at 2 ohm or less where the
technology LEF gives 20 ohm. The LEF's figures are now set again before every
extraction of the flow (commit ``cb948dd``). On release 2.1's RTL built again
at 140 MHz this took the ``lnk_clk`` skew on sign-off's extraction of the
final DEF from 0.603 to 0.585 ns. On the final layout of release 2.2 the
flow's last reading and sign-off's agree to the picosecond::

    build/flow/trim/scenes.rpt
    scene            setup  setup TNS      hold   hold TNS
    func_slow        0.039      0.000     0.297      0.000
    func_fast        1.750      0.000     0.097      0.000

    build/signoff/slvsec_tx-140/report.json, slack check
    setup/func/slow_1p08V_125C  0.039513 ns (at least 0), u_buffer.u_bank0_slice1.u_sram/B_DOUT[1] to u_buffer.capture_bank0_slice1[1]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   0.097541 ns (at least 0), u_lnk_datapath.g_lane[1].u_lane.invert$_DFFE_PP_/Q to u_lnk_datapath.g_lane[0].u_lane.parity_b[8]$_DFF_P_/SCD

ECO and trim on sign-off's extraction
-------------------------------------

The ECO stage reads sign-off's own extraction of the routed DEF, and a trim
stage repeats the read and capture clock round on sign-off's extraction of the
ECO's DEF. The trim moves only what misses the skew ceiling (the earliest read
clock plus 0.595 ns) or the read setup, gives back capture delay buffers over
the ceiling, tries a delay buffer in place where the worst step would pass the
ceiling, and sizes a read clock's own buffer. On the final layout the ECO stage
found the read clocks in their window, moved 25 groups of capture registers
and repaired hold, and the trim found nothing left::

    build/flow/eco/summary.rpt
    before
      setup    func_slow -0.014 ns, margin 0.0 ns
      hold     func_fast 0.003, shift_fast 0.003 ns, margin 0.05 ns
      capture_clocks 25 groups of capture registers early
      83 cells new, resized or moved, 154 nets to route (27 unwired here)
      global route overflow 0 tracks
    after
      nothing left

    build/flow/trim/summary.rpt
    before
      nothing to repair

    build/flow/trim/sram_clocks.rpt
    band end 1.797 ns, others 1.776 ns, read lead 0.595 ns, trim round
    pin                                      routed target  steps
    u_buffer.u_bank0_slice0.u_sram/B_CLK      1.223  1.223  +0
    u_buffer.u_bank0_slice1.u_sram/B_CLK      1.241  1.241  +0
    u_buffer.u_bank0_slice2.u_sram/B_CLK      1.263  1.263  +0

On the first trial layout the trim moved three capture groups and took the
read setup from -0.094 to -0.034 ns, still short. The trim round now also
steps the earliest read clock later where its captures allow, which raises the
skew ceiling (commit ``49e3473``), and on the next trial it moved one group and
left nothing. The read path of each slice on the final layout is
given below at the slow corner, as ``checks/stage_slacks.tcl`` reports it on
sign-off's extraction of the 140 MHz run (times in ns)::

    slice          B_CLK   slew capture    late   lead   load   table    path derate  setup uncert   crpr   slack
    bank0_slice0   1.223  0.049   1.530   1.692  0.469 0.0040  6.5791   6.908  1.050  0.319  0.215  0.084   0.093
    bank0_slice1   1.241  0.051   1.529   1.690  0.449 0.0070  6.5879   6.917  1.050  0.322  0.215  0.064   0.039
    bank0_slice2   1.263  0.051   1.529   1.690  0.428 0.0050  6.5827   6.912  1.050  0.323  0.215  0.084   0.044
    bank1_slice0   1.231  0.050   1.535   1.697  0.466 0.0040  6.5790   6.908  1.050  0.320  0.215  0.084   0.089
    bank1_slice1   1.223  0.099   1.540   1.703  0.480 0.0070  6.6067   6.937  1.050  0.324  0.215  0.064   0.047
    bank1_slice2   1.258  0.050   1.531   1.692  0.434 0.0040  6.5787   6.908  1.050  0.323  0.215  0.084   0.054

    lnk_clk registers 1.607 to 1.797 ns (3306), with the read clocks 1.223 to 1.797 ns, skew 0.574 ns

The read clocks lie within 0.040 ns of each other, and the capture registers
of each slice trail their read clock by 0.43 to 0.57 ns. The worst setup,
0.039 ns on ``u_bank0_slice1``, is below release 2.1's 0.088 ns. Release 2.1
had its latest capture register 0.636 ns behind the earliest read clock on
sign-off's wires, over the skew limit, where release 2.2 holds every
``lnk_clk`` register within 0.574 ns of it. The aim of 0.14 ns stays out of
reach (design review T2 and W2).

Open tie net
------------

On a trial layout of release 2.2 the first extraction by sign-off of the
routed DEF failed on one spare tie net, which the flow's own extraction of
the same DEF had joined::

    FAIL  parasitics   0 of 3 items passed, 22 s
            fail slow_1p08V_125C: 1 of 26311 loaded nets have no or partial parasitics (unrouted or open?): spare_29_tie_1_low

The extraction of the routed DEF now lists every net that sign-off reads as
open (``flow/open_nets.py``, which fails on any other kind of failure), and the
ECO stage routes those nets again with their tie cell one row down. The ECO's
DEF must always extract clean. The route stage also routes again, in an
incremental round, any net that the antenna repair left with no wire, and
fails if one is left (commit ``49e3473``). On the next trial the ECO stage
reported the net and the ECO's DEF extracted clean::

    opens    1 nets open at sign-off's extraction

The final layout's routed DEF extracted clean, with no net to route again.

Spare pitch
-----------

The first layouts of release 2.2 failed the spare check in two places. The
tree stage's repair had moved a port buffer 117 um along its path into a
hole, 255 to 262 um from the nearest spares, and a cluster sited on a gap
point between two SRAM pairs was legalized 155 um away, which left channel
cells 270 to 320 um from any spare. Spare sites now come from the cells' own
bins, and the gap points and the points along each port buffer's path to its
register are only covered from them. Two gap points that no cell site reaches
are named and left out (commit ``9357039``). At a cover radius of 220 um the
block takes 42 cover sites and 479 spares, 1.81% of the placed cells, where a
radius of 210 um gave 2.04%, over the 2.0% bound. Every spare input is tied
within its own cluster and a spare flop's ``RESET_B`` by the cluster's
tie-high. The spare check on the final layout passed every item::

    479 spares in 63 clusters (nand2 52, nor2 52, inv 52, xor2 52, mux2 52, aoi21 52, oai21 52, buf 52, flop 63), 230 tie cells
    pass  spare fraction of placed standard cells      1.81% in [1.0, 2.0] (416 gates and 63 flops over 26433 cells, 0 used and 230 ties apart)
    pass  distance to the nearest oai21 spare          worst 234.7 um (u_buffer.capture_bank1_slice2[30]$_DFF_P_), 99th percentile 206.5 um, 52 spares, at most 250.0 um
    pass  spare inputs held by their own cluster's ties 1136 inputs
    spares: 31 passed, 0 failed

The FIFO store read as a memory
-------------------------------

The first sign-off runs of release 2.2 failed the RTL check at both grades,
because the FIFO store, an unpacked array written a pair at a time from the
gated processes, was read as a memory::

    ERROR rtl          0 of 1 items passed, 65 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    SIGNOFF FAIL slvsec_tx-140 (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

The same cell kept the mutant check from trying its survivors for equivalence.
The store is now a packed array (commit ``e53daf7``), which synthesis names
``store[8k+b]`` where release 2.1 named ``store[k][b]``, and the fold pairs
the 512 renamed bits through a rename table (commit ``b7bc1fb``). On the final
layout the RTL check passes, with 31 of 13,589 compare points of the CRC-32
register left to 20,000 random cycles as before.

Mutants
-------

Sign-off's draw of release 2.2 leaves two survivors, 8 and 102, and proves 26
and 95 equivalent now that no memory cell stands in the RTL. The mutant check
of the 140 MHz run and two rows of its ``mutants.csv`` read::

    PASS  mutants      2 of 2 items passed, 1381 s
            note: survivor 8 (all): rtl/lnk_datapath.sv:121: u_lnk_datapath.access_valid is never reset
            note: survivor 102 (control): rtl/framer.sv:50: u_lnk_datapath.u_read.header_load stuck at 1 as the condition of 'if (header_load) begin', in the logic of u_lnk_datapath.u_frame.header_flags

    26,all,equivalent,,"rtl/write_unit.sv:197: u_write_unit.accept stuck at 1 as the condition of 'end else if (accept) begin', in the logic of u_write_unit.work_test_pattern"
    95,control,equivalent,,"rtl/read_controller.sv:80: u_lnk_datapath.u_read.issue stuck at 0 in 'end else if (issue) begin', in the logic of u_lnk_datapath.u_read.reading"

Mutant 8 is the one of earlier releases, proved unseen in functional mode by
``make mutant-proof``. Mutants 26 and 95, which survived the first runs, are
proved register by register by ``make mutant-proof`` as well (684 and 31 equal
cells), with two controls that must fail (commit ``da701b3``). Mutant 102
loads ``header_flags`` on every edge. The top-level benches cannot see it,
because the handoff holds a bank's metadata from ready to ``pkt_done``. A
moved metadata case of the link datapath's unit testbench moves
``meta_line``, ``meta_sof`` and ``meta_eof`` after a start, and finds 32
header faults in 4 lines on the mutant and none on the RTL. ``make
mutant-catch`` builds it on each variant (commit ``4d7d906``). The draw caught
29 of 30 (19 of 20 control), with the equivalent ones left out.

Release 2.1 and 2.2 at both grades
----------------------------------

The figures of release 2.1 (runs 025 and 026) and release 2.2 (run 027) are
given in the table below, all sign-off's except where the row says otherwise.
Skew and insertion delay come from the project's clock tree check on sign-off's
extraction of each layout at the slow corner, for 2.1 as run 026 read it.
Recovery and removal are given by the clock of the reset pin's register, from
sign-off's endpoint tables. Power groups are those of the two power lists in
sign-off's reading.

===========================================  ==================  ==================  ==================  ==================
Figure                                       2.1, 140 MHz        2.2, 140 MHz        2.1, 115 MHz        2.2, 115 MHz
===========================================  ==================  ==================  ==================  ==================
DEF sha256                                   ``2626c534``        ``22103ed3``        ``2626c534``        ``22103ed3``
Synthesized cells                            23,293              19,672              23,293              19,672
Placed cells, spares included                29,869              26,433              29,869              26,433
Registers / on scan chains                   3,849 / 3,845       3,849 / 3,849       3,849 / 3,845       3,849 / 3,849
Clock gates                                  13                  69                  13                  69
Cell area (um2)                              497,499             471,693             497,499             471,693
Utilization, own check / sign-off            52.7% / 51.9%       51.7% / 50.9%       52.7% / 51.9%       51.7% / 50.9%
Wire length (um)                             1,782,371           1,675,737           1,782,371           1,675,737
Power, clock network (mW)                    23.208              17.713              21.098              15.730
Power, registers (mW)                        5.277               5.924               5.185               5.833
Power, logic (mW)                            6.614               5.846               6.545               5.784
Power, SRAMs (mW)                            7.175               7.175               7.584               7.585
Power, leakage (mW)                          0.008               0.008               0.008               0.008
Power, workload, typical (mW)                42.532              36.921              40.668              35.192
Drop, ``VDD`` (mV, % of 1.2 V)               0.96, 0.080%        1.22, 0.102%        0.90, 0.075%        1.21, 0.101%
Setup, func slow / typ / fast (ns)           0.088 / 1.133 /     0.040 / 1.233 /     1.595 / 2.589 /     1.546 / 2.646 /
                                             1.656               1.750               2.938               2.965
Hold, func slow / typ / fast (ns)            0.190 / 0.084 /     0.297 / 0.182 /     as at 140 MHz       as at 140 MHz
                                             0.033               0.098
Setup, shift slow / typ / fast (ns)          18.835 / 20.294 /   18.278 / 20.090 /   as at 140 MHz       as at 140 MHz
                                             21.117              21.083
Hold, shift slow / typ / fast (ns)           0.190 / 0.084 /     0.297 / 0.182 /     as at 140 MHz       as at 140 MHz
                                             0.033               0.098
Recovery lnk / pix / ring, slow (ns)         3.384 / 7.836 /     2.354 / 7.850 /     4.891 / 7.836 /     3.861 / 7.850 /
                                             37.243              37.245              37.243              37.245
Removal lnk / pix / ring, fast (ns)          0.526 / 0.363 /     0.406 / 0.478 /     as at 140 MHz       as at 140 MHz
                                             0.370               0.444
Skew lnk / pix / ring, slow (ns)             0.636 / 0.358 /     0.574 / 0.384 /     same layout         same layout
                                             0.029               0.037
Insertion lnk / pix / ring, func slow (ns)   2.031 / 1.612 /     1.797 / 1.845 /     same layout         same layout
                                             1.224               1.143
Insertion, worst in shift slow (ns)          2.302 (lnk)         2.072 (lnk)         same layout         same layout
===========================================  ==================  ==================  ==================  ==================

Setup in ``func`` counts the lane word ports, which set the worst setup at the
typical and fast corners at 140 MHz. Hold at the fast corner rises from
0.033 ns on six ``A_DIN`` pins of slice 2 in release 2.1 to 0.098 ns, now on
a scan data pin (``SCD`` of lane 0's ``parity_b[8]``). The worst ``A_DIN`` is
0.107 ns (``A_DIN[0]`` of ``u_bank1_slice1``), the worst ``A_ADDR`` 0.111 ns
and the worst ``B_ADDR`` 0.239 ns. The ``lnk_clk`` recovery at 140 MHz,
2.354 ns against the target of 2.0 ns, runs through the release tree of
``u_lnk_reset_sync``, 20 levels and 3.816 ns deep to the 425 pins of the
domain (``checks/reset_timing.tcl``). The drop rises to 0.10% with its worst
point at ``hold7080`` in the west strip, 30 times under the limit.

Worst paths
-----------

The worst setup and hold path of each mode and corner of the final layout is
given in the table below with the places of start and end in um, from
``checks/worst_paths.py`` on both sign-off runs and the final DEF. The hold
and shift rows are the same at both grades.

===========  =====  ====================  ======================================================  ======================================================
Scene        Check  Slack, 140 / 115 MHz  Start (place, um)                                       End (place, um)
===========  =====  ====================  ======================================================  ======================================================
func slow    setup  0.040 / 1.546         ``u_bank0_slice1.u_sram`` ``B_DOUT[1]`` (150, 771)      ``capture_bank0_slice1[1]`` (156, 1013), channel 1
func slow    hold   0.297                 ``u_write_unit.sram_data[32]`` (118, 1194), west strip  ``u_bank1_slice1.u_sram`` ``A_DIN[0]`` (150, 1111)
func typ     setup  1.233                 lane 3 ``lane_word[9]`` (1281, 990), east area          port ``lane_word[69]`` (1320, 887), east edge
func typ     setup  2.646 at 115 MHz      ``u_write_unit.wr_ptr[1]`` (110, 718), west strip       ``u_wr_ptr_sync.stage1[1]`` (838, 745), east area
func typ     hold   0.182                 as func slow                                            as func slow
func fast    setup  1.750                 lane 5 ``lane_word[9]`` (1263, 1353), east area         port ``lane_word[109]`` (1320, 1325), east edge
func fast    setup  2.965 at 115 MHz      as func typ at 115 MHz                                  as func typ at 115 MHz
func fast    hold   0.098                 lane 1 ``invert`` (1264, 378), east area                lane 0 ``parity_b[8]`` ``SCD`` (1264, 389), east area
shift slow   setup  18.278                ``u_write_unit.in_data[12]`` (11, 745), west strip      port ``scan_out[6]`` (1212, 0), south edge
shift slow   hold   0.297                 as func slow                                            as func slow
shift typ    setup  20.090                as shift slow                                           as shift slow
shift typ    hold   0.182                 as func slow                                            as func slow
shift fast   setup  21.083                as shift slow                                           as shift slow
shift fast   hold   0.098                 as func fast                                            as func fast
===========  =====  ====================  ======================================================  ======================================================

The SRAM's place is its origin. The setup path at the typical and fast
corners at 115 MHz is the write pointer's crossing against its 3.5 ns bound.
The worst recovery path at the slow corner is ``u_lnk_reset_sync.release_stage[1]``
to ``offset[3]`` of lane 5, and the worst removal path at the fast corner runs
from the same register to ``u_lnk_datapath.u_read.slice_bank[0]``.

Layout
------

``doc/layout.png`` is the final layout of release 2.2, generated by
``flow/picture.tcl`` through ``make doc-picture`` with ``doc/placement.png``
and ``doc/spares.png``.

.. image:: ../doc/layout.png
   :width: 300

It shows the west strip with the write unit, the SRAM column of three facing
pairs with the capture registers in their channels and the gaps under soft
blockages, the read pipeline and the eight lanes in the east, and the keep-out
in the north-east corner.

Own checks
----------

``make own-checks`` on the final layout passed every part, as the table below
gives. The clock tree and reset timing checks read sign-off's extraction of
the 140 MHz run, which lists the checked DEF with its sha256.

==========================================  ==========================================================
Own check                                   Result on DEF ``22103ed3``
==========================================  ==========================================================
clock trees on sign-off's extraction        36 passed, 0 failed (four scenes), ``lnk_clk`` skew 0.574 ns
reset timing, TopMetal2                     32 and 3 passed
floorplan, pins against 1.0, spares         77, 10 and 31 passed, utilization 51.7%
scan shift, scan capture (final netlist)    8 chains of 475 to 482 flops, 3,849 in all, none off a
                                            chain; 39 passed
fold against release 2.1                    PASS, 13,589 points equal, 0 differ, 0 undecided, 512
                                            registers renamed, 13 and 69 gates taken as enables
bench with RTL assertions                   12 passed
stop at a commit, reset orders, stop cases  24, 8 and 64 passed on the RTL, the synthesized and the
                                            final netlist, drain 534 at every offset
mutant catch                                each of the four mutants caught by its test, no test
                                            failing on the RTL
stop ordering and its self-test             margin 2.904 ns slow and 3.609 ns fast at 140 MHz, 6.010
                                            and 6.715 ns at 115 MHz; fails at a 14 ns ``pix_clk``
                                            period, as it must
four-state simulation, three orders         6 passed each
drop fed at strap ends, strict antenna      ``VDD`` 0.682%, ``VSS`` 0.803%, 5 passed, and no antenna
                                            marker, 3 passed
==========================================  ==========================================================

What failed or went unchecked
-----------------------------

The first trial with the gates chained behind ``busy`` deepened the
``lnk_clk`` tree by 0.26 ns and was withdrawn. Sign-off's extraction of one
trial's routed DEF failed on the open tie net. The first layouts failed the
spare check, and the first sign-off runs failed the RTL check on the FIFO
store and the record check, since no row of release 2.2 stood in
``runs/signoff.csv`` yet. Each is described above.

The 0.14 ns setup aim at 140 MHz is missed at 0.040 ns (design review T2).
Sign-off's SRAM power is the power engines' estimate, which takes the SRAMs'
enables as independent. At the Liberty's energy per access the workload's
accesses take 19.03 mW at 115 MHz where the engines give 6.98 mW, so the block
draws about 12 mW more than sign-off reports at both grades, in release 2.1 as
in 2.2. Glitch power is left out, since the workload's activity comes from a
simulation without cell delays. DRC ran without the density rules, and the
kit's SRAMs are black boxes to DRC and LVS. The proof of the final netlist
against the RTL leaves 31 of 13,589 compare points of the CRC-32 register to
20,000 random cycles. The lane's unit testbench still fails on seeds that draw
a 2-byte payload, which the block never sends (design review G5). This record
does not cover the hand-off views of release 2.2.

Derivative 1K built from this commit's RTL, which takes the lane gates, places
at 49.6% on its fixed outline against the floorplan check's placed band of
50.3% to 51.3%, since synthesis drops about 3,600 hold multiplexers. The item
is listed in ``signoff/pending`` as ``floorplan-1k-utilization``, and release
1K-1.0 itself is built from its own commit to its signed-off DEF
(``027-release-builds.txt``).

Clean checkout and CI
---------------------

``make signoff`` from a clean clone of commit ``ea39ee0``, placed beside the
project so that the lock check binds, built the layout to the same DEF
(sha256 ``22103ed3``) and ended with exit 0 after 82 minutes::

    SIGNOFF PASS slvsec_tx-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS slvsec_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed there as on the working layout. CI (``.ci/run``) from a
fresh clone of the same commit with an empty HOME closed on
``ci: 40 passed, 0 failed`` in 729 s, while the clean ``make signoff`` ran
beside it. ``make handoff`` built release 2.2's views (the stop and restart
run of 48 events passed on the final netlist at both grades), and
``make handoff-2.1`` built release 2.1 again to DEF ``2626c534`` with its
views.
