..
   ----------------------------------------------------------------------
   023-budget-140.rst    Release 1.3's layout timed at 140 MHz
   ----------------------------------------------------------------------

Run 023: release 1.3's layout at 140 MHz
=========================================

The 2.8 Gb/s grade runs ``lnk_clk`` at 140 MHz (7.1428 ns, setup
uncertainty 0.215 ns). Before any change, release 1.3's layout (DEF sha256
``e8ed7990c1063463``) was timed at that period in both modes and at every
corner, with the configuration ``signoff/slvsec_tx-budget-140.toml``::

    signoff run signoff/slvsec_tx-budget-140.toml --only timing -j 8 --out build/so_budget140
    FAIL  slack        35 of 36 items passed, 44 s
            fail setup/func/slow_1p08V_125C: -0.22499 ns (at least 0),
            u_buffer.u_bank0_slice2.u_sram/B_DOUT[31] to u_buffer.capture_bank0_slice2[31]$_DFF_P_/D;
            173 of 8026 endpoints miss, by 18.54 ns in all
    PASS  clocks       16 of 16 items passed, 78 s
    figures: period_ns=7.1428 setup_slack_ns=-0.22499 hold_slack_ns=0.088687

Every other check of the timing group passed. ``checks/slack_classes.py``
sorted every endpoint with less than 0.2 ns into classes by start and end
cell, lanes, bits and SRAM slices folded, with the worst path of each and
its place. The whole list is ``023-budget-140.txt``, generated from this
run. It is the respin's plan.

Budget by class
---------------

The classes of the list are summarized in the table below, functional
mode, worst first. The shift mode has no setup endpoint under 0.2 ns.

====  ============================================  ===========  =========  ===============  =============================================
No.   Class (start to end)                          Scene        Ends/fail  Slack (ns)       Worst path and place (um)
====  ============================================  ===========  =========  ===============  =============================================
B1    SRAM ``B_DOUT`` to capture register           func slow    192 / 173  -0.225 to 0.038  ``u_bank0_slice2`` (150, 1391) to
                                                                                             ``capture_bank0_slice2[31]`` (817, 1625),
                                                                                             SRAM column
B2    lane ``step`` to Reed-Solomon ``parity_a``    func slow    2 / 0      0.087 to 0.148   lane 2, (1072, 1349) to (1135, 1440), east
B3    lane word register to ``lane_word`` port      func slow    24 / 0     0.149 to 0.199   lane 6 bit 9 (1229, 1194) to
                                                                                             ``lane_word[129]`` (1320, 1538), east
B4    hold, SRAM write data and lane parity         func fast    2,140 / 0  0.089 to 0.200   ``u_write_unit.sram_data[*]`` to SRAM
      registers, among many                                                                  ``A_DIN``, west strip
B5    hold, the same in shift                       shift fast   2,246 / 0  0.089 to 0.200   as B4
====  ============================================  ===========  =========  ===============  =============================================

The worst path of B1 has the SRAM's read clock at 1.548 ns (late side),
its clock to ``B_DOUT`` of 6.920 ns at 7.5 fF, the capture register's
clock at 1.568 ns (early side), 0.067 ns of common path credit and the
scan flop's setup of 0.320 ns. On the flow's own extraction of the 1.3
layout the read clocks led the earliest ``lnk_clk`` register by 0.11 to
0.28 ns, which 115 MHz needed. At 140 MHz the lead over the capture
registers must be about 0.45 ns for zero slack.

Classes B4 and B5 are hold paths, which the period does not change; the
flow keeps 0.05 ns of margin there and they are listed for completeness.

The reset trees stay well inside both grades (slow recovery, fast removal):

======  =================  ================  ======================================================
Domain  Recovery slow      Removal fast      Worst recovery endpoint
======  =================  ================  ======================================================
lnk     2.370 ns           0.288 ns          ``g_lane[3].u_lane.u_release.release_copy`` (unloaded)
pix     8.176 ns           0.315 ns          ``u_pix_status.ack``
ring    37.341 ns          0.400 ns          ``u_ring_ctrl.u_lnk_snapshot.copy[11]``
======  =================  ================  ======================================================

Plan
----

- B1: clock the six read clocks earlier by design of the tree, as far as
  the skew limit of 0.6 ns within ``lnk_clk`` allows, since the SRAM's
  clock-to-output at the least load (6.56 ns, 6.89 ns with the derate) and
  the scan flop's setup leave no other margin; put the capture registers
  at the late end of the band.
- B2 and B3: time the respin at 140 MHz from synthesis on; no change of
  structure unless placement leaves them under 0.14 ns.
- B4 and B5: no change.
- Reset trees: rebuilt by the flow from the 1.3 RTL, whose ``lnk_clk``
  units take the synchronizer's output; at least 2.0 ns of recovery is
  the target.
