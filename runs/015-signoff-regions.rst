..
   ----------------------------------------------------------------------
   015-signoff-regions.rst    Whole sign-off of the regions layout
   ----------------------------------------------------------------------

Run 015: whole sign-off of the layout with regions and a fixed pin order
=========================================================================

The flow of run 014, with the SRAM clock pins kept on their own ungated
trees, was built from a clean build folder at commit 6741913 and judged
by every check, with its figures written to ``runs/signoff.csv``::

    signoff run signoff/slvsec_tx.toml --record -j 8
    SIGNOFF PASS slvsec_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first run on the layout before that fix failed sign-off's equivalence
check on one SRAM clock (design review F4)::

    FAIL  equiv        5 of 6 items passed, 692 s
            fail macros: 1 of 1872 macro inputs differ from the synthesised netlist: u_buffer.u_bank1_slice2.u_sram/B_CLK

The search for an early tree net had hung that read clock on a gated
``lnk_clk`` branch. It was stopped, the search was held to buffers
below the pin's own root net, and the layout was built again. The run
took 42 minutes, slowed by other jobs on the machine.

The main figures against run 010 are given in the following table, at
sign-off's own extraction (maximum wires at the slow corner, minimum at
the fast). Skew and insertion come from the project's clock tree check,
SRAM pins included, and the drop fed at the strap ends from its own
drop check (``make ir-feed``).

=========================================  ==============  ==============
Figure                                     run 010         this run
=========================================  ==============  ==============
global route overflow (tracks)             52              0
setup, ``func``, slow corner (ns)          1.259           1.297
setup, ``func``, fast corner (ns)          not recorded    4.255
lane output setup, slow corner (ns)        1.616           1.706
hold, slow corner (ns)                     0.173           0.300
hold, fast corner (ns)                     0.049           0.079
recovery, slow corner (ns)                 3.285           1.880
removal, fast corner (ns)                  0.274           0.270
skew, ``lnk_clk`` / ``pix_clk`` (ns)       0.389 / 0.164   0.455 / 0.401
insertion, worst of every scene (ns)       2.037           1.997
power, typical (mW)                        39.8            39.7
static drop, fed along the straps          0.084% VDD      0.094% VDD
static drop, fed at the strap ends         not run         0.672% VDD,
                                                           0.737% VSS
wire length (um)                           not recorded    1,685,137
cell area (um2)                            476,750         476,681
DRC markers, LVS                           0, clean        0, clean
=========================================  ==============  ==============

Recovery fell from 3.285 to 1.880 ns, on the ``lnk_clk`` reset tree into
lane 6, and removal at the fast corner is 4 ps lower. Both keep margin, and
the cause of the recovery change was not analysed. The ``pix_clk``
skew rose because the write clocks are allowed to trail the write unit's
registers by up to 0.2 ns, which the hold into the SRAMs' write ports
absorbs (0.300 ns at the slow corner). The worst hold end at the fast
corner moved from a write data input to a read address input of an SRAM.

The worst slack of each check, mode and corner, from sign-off's report::

    recovery/func/slow_1p08V_125C          1.880  u_lnk_reset_sync.release_stage[1]$_DFF_PP0_/Q to u_lnk_datapath.g_lane[6].u
    setup/func/slow_1p08V_125C             1.297  u_buffer.u_bank0_slice1.u_sram/B_DOUT[31] to u_buffer.capture_bank0_slice1[
    output_setup/func/slow_1p08V_125C      1.706  u_lnk_datapath.g_lane[0].u_lane.lane_word[2]$_DFF_P_/Q to lane_word[2]
    removal/func/slow_1p08V_125C           0.768  u_pix_reset_sync.release_stage[1]$_DFF_PP0_/Q to u_pix_status.u_req_sync.st
    hold/func/slow_1p08V_125C              0.300  u_write_unit.sram_data[44]$_DFF_P_/Q to u_buffer.u_bank0_slice1.u_sram/A_DI
    output_hold/func/slow_1p08V_125C       1.701  u_ring_ctrl.u_node.out_data[3]$_DFF_PP0_/Q to ring_out_data[3]
    recovery/func/typ_1p20V_25C            4.395  u_lnk_reset_sync.release_stage[1]$_DFF_PP0_/Q to u_lnk_datapath.g_lane[6].u
    setup/func/typ_1p20V_25C               3.753  pix_data[73] to u_write_unit.in_data[73]$_DFF_P_/D
    output_setup/func/typ_1p20V_25C        2.626  u_lnk_datapath.g_lane[0].u_lane.lane_word[2]$_DFF_P_/Q to lane_word[2]
    removal/func/typ_1p20V_25C             0.443  u_pix_reset_sync.release_stage[1]$_DFF_PP0_/Q to u_pix_status.u_req_sync.st
    hold/func/typ_1p20V_25C                0.166  u_write_unit.sram_data[51]$_DFF_P_/Q to u_buffer.u_bank0_slice1.u_sram/A_DI
    output_hold/func/typ_1p20V_25C         1.041  u_ring_ctrl.u_node.out_data[3]$_DFF_PP0_/Q to ring_out_data[3]
    recovery/func/fast_1p32V_m40C          5.820  u_lnk_reset_sync.release_stage[1]$_DFF_PP0_/Q to u_lnk_datapath.g_lane[6].u
    setup/func/fast_1p32V_m40C             4.255  pix_data[73] to u_write_unit.in_data[73]$_DFF_P_/D
    output_setup/func/fast_1p32V_m40C      3.149  u_lnk_datapath.g_lane[0].u_lane.lane_word[2]$_DFF_P_/Q to lane_word[2]
    removal/func/fast_1p32V_m40C           0.270  u_pix_reset_sync.release_stage[1]$_DFF_PP0_/Q to u_pix_status.u_req_sync.st
    hold/func/fast_1p32V_m40C              0.079  u_lnk_datapath.u_read.sram_addr[5]$_DFFE_PP0P_/Q to u_buffer.u_bank0_slice0
    output_hold/func/fast_1p32V_m40C       0.658  u_lnk_datapath.g_lane[7].u_lane.lane_word[11]$_DFF_P_/Q to lane_word[151]
    output_setup/shift/slow_1p08V_125C    17.792  u_lnk_datapath.g_lane[5].u_lane.u_code_b.remainder[17]$_DFFE_PP_/Q to scan_
    setup/shift/slow_1p08V_125C           20.396  pix_data[89] to u_write_unit.in_data[89]$_DFF_P_/D
    hold/shift/slow_1p08V_125C             0.301  u_write_unit.sram_data[44]$_DFF_P_/Q to u_buffer.u_bank0_slice1.u_sram/A_DI
    output_hold/shift/slow_1p08V_125C      2.075  u_lnk_datapath.g_lane[0].u_lane.lane_word[9]$_DFF_P_/Q to lane_word[9]
    output_setup/shift/typ_1p20V_25C      19.814  u_lnk_datapath.g_lane[5].u_lane.u_code_b.remainder[17]$_DFFE_PP_/Q to scan_
    setup/shift/typ_1p20V_25C             21.395  pix_data[73] to u_write_unit.in_data[73]$_DFF_P_/D
    hold/shift/typ_1p20V_25C               0.166  u_write_unit.sram_data[51]$_DFF_P_/Q to u_buffer.u_bank0_slice1.u_sram/A_DI
    output_hold/shift/typ_1p20V_25C        1.303  u_lnk_datapath.g_lane[0].u_lane.lane_word[9]$_DFF_P_/Q to lane_word[9]
    output_setup/shift/fast_1p32V_m40C    20.917  u_lnk_datapath.g_lane[5].u_lane.u_code_b.remainder[17]$_DFFE_PP_/Q to scan_
    setup/shift/fast_1p32V_m40C           21.890  pix_data[73] to u_write_unit.in_data[73]$_DFF_P_/D
    hold/shift/fast_1p32V_m40C             0.079  u_lnk_datapath.u_read.sram_addr[5]$_DFFE_PP0P_/Q to u_buffer.u_bank0_slice0
    output_hold/shift/fast_1p32V_m40C      0.871  u_lnk_datapath.g_lane[7].u_lane.lane_word[11]$_DFF_P_/Q to lane_word[151]

The own checks on this layout all pass: clock trees 36 of 36, recovery and
removal 18 of 18, no TopMetal2 3 of 3, floorplan and scan targets 74 of 74,
scan shift through all eight chains 8 of 8, four-state reset simulation 6 of
6, the drop fed at the strap ends 5 of 5, and the strict antenna deck with
no marker.

Not checked: the density rules of the DRC deck, the inside of the SRAMs
(the kit's black boxes to DRC and LVS), and gate simulation from an
all-unknown start, which fails in every run because the buffer clear has
no reset. Four mutants survive, the same as in run 012 but for survivor
24, which the new ``+test=scan_capture`` catches.
