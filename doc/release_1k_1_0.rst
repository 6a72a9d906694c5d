================================
slvsec_tx Release 1K-1.0 Notes
================================

1 Release
=========

Release 1K-1.0 is derivative 1K of slvsec_tx at commit ``cc57063``: release
2.1's function with the
line buffer in three ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` two-port SRAMs in
place of six ``RM_IHPSG13_2P_512x32_c2_bm_bist``, on an outline of its own, at
the 2.3 Gb/s grade only. Its ports, registers, ``ID`` (0x5EC00508), packets,
resets, clock stop handshake and port budgets are those of release 2.1. It is
built from RTL, and its RTL differs from 2.1's only in the SRAM wrapper and
the line buffer, which ``design-1k.json`` chooses. The changes against 2.1
are given in the following table, each with the section of the Transmitter
Specification that gives it.

==================================  ==============================================  ========
Change                              Effect                                          Section
==================================  ==============================================  ========
Line buffer                         three 1024x32 SRAMs, each slice of both banks   14.1
                                    with the bank as the top address bit
Capture registers                   one set of 96 for both banks in place of 192    14.1
Speed grade                         2.3 Gb/s only, ``lnk_clk`` at 8.6957 ns         14.2
Outline                             die 1,267.20 x 2,018.52 um, 7.8% less area      14.3
Floorplan                           a facing pair on one channel and a single       14.4
                                    slice on its own, write-data and capture
                                    registers in the channels
Pins                                release 1.0's edges, layers and order at        14.4
                                    places scaled to the new edges
Spares                              every input tied within its own cluster,        14.5
                                    spare flops' resets on a tie-high
Scan chains                         all 3,750 registers on eight chains             14.5
==================================  ==============================================  ========

2 Memory map
============

SRAM k (``u_buffer.u_slice<k>.u_sram``) holds bits [32k+31:32k] of the 96-bit
word of both banks, and word a of bank b is its row 512b + a. The write side
writes bank w through port A on ``pix_clk`` while the read side reads bank r
through port B on ``lnk_clk``, and the two banks never share a row, so no
read meets a write of the same row. Both capture outputs of the buffer carry
the word of the one capture set, and the packer's bank select picks the same
word from either.

3 Speed grade
=============

The 1024x32's clock to ``B_DOUT`` is 7.41 to 7.71 ns at the slow corner,
longer than the 7.143 ns period of 2.8 Gb/s. At 2.3 Gb/s the read path has
0.478 ns of setup with the read clocks 0.45 ns ahead of the latest
``lnk_clk`` register (run 026). A 2.8 Gb/s grade needs a clock to ``B_DOUT``
of about 6.4 ns at most, which no 1024-word SRAM of the kit gives, so it
stays with release 2.1's six 512x32 SRAMs.

4 Outline
=========

The outline was fixed at the derivative's RTL freeze (commit 2702cc1) at 52%
utilization and a core 1.6 times as high as it is wide. It is given in the
following table, with the origin at the block's south-west corner.

==========================  =================================================
Item                        Value
==========================  =================================================
Die                         1,267.20 x 2,018.52 um, 2,557,868.5 um2
Core                        (10.08, 11.34) to (1,257.12, 2,007.18) um
Keep-out                    (1,056.00, 1,806.84) to (1,267.20, 2,018.52) um
Utilization                 52.1% with the SRAMs (floorplan check)
Signal pins                 release 1.0's, scaled by 0.9600 in x and 0.9604
                            in y, at most 0.21 um off the scaled place
Supply pins                 TopMetal1 straps, 16 ``VDD`` and 17 ``VSS``
==========================  =================================================

5 Figures
=========

The main figures of release 1K-1.0 are given below, from run 026 at 2.3 Gb/s,
beside release 2.1's at the same grade (run 025). Timing, recovery and
removal, drop, power, the physical checks, the bench, coverage and mutants
are sign-off's own, and skew comes from the project's clock tree check on
sign-off's extraction.

============================================  =================  ===================  ===================
Figure                                        Target             1K-1.0 (run 026)     2.1 (run 025)
============================================  =================  ===================  ===================
Setup, slow corner, ``func`` / ``shift``      >= 0 ns            0.478 / 18.771 ns    1.595 / 18.835 ns
Hold, slow / fast corner                      >= 0 ns            0.283 / 0.110 ns     0.190 / 0.033 ns
Lane word setup / hold at the PHY             >= 0 ns            1.429 / 0.666 ns     1.711 / 0.656 ns
Recovery, slow corner, ``lnk_clk``            >= 0 ns            5.024 ns             4.891 ns
Removal, fast corner                          >= 0 ns            0.317 ns             0.363 ns
Clock skew, ``lnk_clk``, slow corner          <= 0.6 ns          0.487 ns             0.636 ns
Static drop, fed along the straps             <= 3%              0.070%               0.075%
Power, workload, typical corner               none               51.1 mW              40.7 mW
Placed cells                                  none               28,808               29,869
Die area                                      none               2,557,868.5 um2      2,774,217.6 um2
Line drain / latency                          540 / 10 cycles    534 / 9              534 / 9
Coverage, lines / branches                    90%                99.6% / 98.8%        99.6% / 98.8%
Mutants caught, all / control                 85% / 70%          28 of 30 / 18 of 20  29 of 30 / 18 of 20
============================================  =================  ===================  ===================

The SRAMs draw 19.5 mW of the power, against 7.7 mW in release 2.1, since
each of the three is written and read in the same cycles where release 2.1
writes three SRAMs and reads the other three. The fold equivalence of the
derivative's RTL against release 2.1's (commit 08dc3b1) finds 12,935 of 13,043
points equal and the other 108 listed, with none undecided.

6 Open items
============

* Mutant 22 of sign-off's draw, slice 1's write clock inverted at ``A_CLK``,
  survives sign-off's bench, since it only moves slice 1's writes to the
  falling edge of ``pix_clk`` at the SRAM's ports. The ``write_edge`` check
  of the buffer's unit testbench catches it, and ``make mutant-catch`` runs
  that check on the mutant.
* The kit's SRAM model has no collision behaviour for a read and a write of
  one SRAM in the same cycle. The derivative reads and writes one SRAM in the
  same cycle on rows of different banks, which the two banks never share,
  so no test can show what the SRAM does on a collision.
* Mutants 8, 95 and 104 survive as in release 2.1 (``make mutant-proof``,
  design review M3 and M4).
* A ring reset that cuts a push can leave a destination's shadow with the cut
  value, as in release 2.1 (design review U9), since the derivative keeps
  2.1's function.
* The 2.8 Gb/s grade is not offered (section 3).

7 Build and views
=================

``make 1k-gds`` builds the derivative from RTL in ``build/flow-1k/``, and
``make signoff`` runs the sign-off command with ``signoff/slvsec_tx-1k.toml``
on that layout after release 2.1's two grades, then the project's own checks
of both (``make own-checks-1k`` for the derivative). ``make handoff-1k``
builds its views into ``build/flow-1k/handoff/``, with the constraints,
timing reports and stop and restart run of the 2.3 Gb/s grade (slvsec_tx
Integration Notes, section 13.7).
``make release-1k-1.0`` builds the release again from commit ``cc57063`` in
a worktree under ``build/releases/``, and fails unless its final DEF has
the sha256 that its sign-off judged (``89f82ca7``). ``make handoff-1k-1.0``
then builds its views there from sign-off's extraction of that layout.
