# ----------------------------------------------------------------------
# func.sdc    Functional mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The link clock is that of the 2.8 Gb/s grade unless LNK_PERIOD and
# LNK_UNCERTAINTY give another: 8.6957 and 0.261 for the 2.3 Gb/s grade.
set lnk_period      [expr {[info exists ::env(LNK_PERIOD)] ? $::env(LNK_PERIOD) : 7.1428}]
set lnk_uncertainty [expr {[info exists ::env(LNK_UNCERTAINTY)] ? $::env(LNK_UNCERTAINTY) : 0.215}]

set pix_period  10.0
set ring_period 40.0
set scan_period 40.0

create_clock -name lnk_clk  -period $lnk_period  [get_ports lnk_clk]
create_clock -name pix_clk  -period $pix_period  [get_ports pix_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup $lnk_uncertainty [get_clocks lnk_clk]
set_clock_uncertainty -setup 0.300 [get_clocks pix_clk]
set_clock_uncertainty -setup 1.200 [get_clocks ring_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional: the root muxes select lnk_clk, pix_clk and ring_clk, and the
# reset synchronizers drive their trees.
set_case_analysis 0 [get_ports scan_mode]

# Functional: flops take their D inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The timer keeps both data arcs of a mux whatever its select, so scan_clk
# would still reach every functional tree. Cut the scan leg of each root mux.
set_disable_timing -from A1 -to X [get_cells u_*_clock_mux.u_cell]

# ----------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports lane_word*]

# ----------------------------------------------------------------------
# pix_clk: pixel bus
# ----------------------------------------------------------------------

set pixel_bus [get_ports {pix_data* pix_valid pix_sol pix_sof pix_eof}]

set_input_delay -clock pix_clk -max 4.5 $pixel_bus
set_input_delay -clock pix_clk -min 0.3 $pixel_bus

# ----------------------------------------------------------------------
# lnk_clk: lane words and clock stop
# ----------------------------------------------------------------------

set_output_delay -clock lnk_clk -max  4.2 [get_ports lane_word*]
set_output_delay -clock lnk_clk -min -0.2 [get_ports lane_word*]

# The stop acknowledge is synchronized by its receiver, so it is bounded
# to one lnk_clk period from the clock pin rather than given a budget.
set_max_delay $lnk_period -from [get_cells u_read_handoff.stop_ack*] -to [get_ports lnk_stop_ack]

# ----------------------------------------------------------------------
# ring_clk: register ring
# ----------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]

set_input_delay  -clock ring_clk -max 16.0 $ring_inputs
set_input_delay  -clock ring_clk -min  0.0 $ring_inputs
set_output_delay -clock ring_clk -max 16.0 $ring_outputs
set_output_delay -clock ring_clk -min  0.0 $ring_outputs

# ----------------------------------------------------------------------
# scan_clk: scan ports at rest
# ----------------------------------------------------------------------

set_input_delay -clock scan_clk 0.0 [get_ports scan_in*]

# Until the layout flow swaps in scan flops and stitches the chains,
# scan_in drives nothing and scan_out is tied low. After that the timer
# still checks each scan data pin, whatever scan_en is, and a chain tail
# on a functional clock drives scan_out, which has no receiver in this
# mode. Both ends are bounded rather than timed against scan_clk, which
# is asynchronous to the chains' clocks.
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]} {
    set_max_delay 16.0 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold                     -from [get_ports scan_in*]
    set_max_delay 16.0 -ignore_clock_latency -to   [get_ports scan_out*]
}

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------

# Each reset and the stop request are given their own clock here only so
# that their synchronizers count as constrained endpoints. The bounds
# below replace that timing.
set_input_delay -clock pix_clk  0.0 [get_ports pix_rst_n]
set_input_delay -clock lnk_clk  0.0 [get_ports {lnk_rst_n lnk_stop_req}]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# Raw resets reach only the clear pins and sampling flops of their own
# reset synchronizer. Bound to one period of the domain clock, no hold.
set_max_delay $pix_period  -ignore_clock_latency -from [get_ports pix_rst_n]  -to [get_cells u_pix_reset_sync.*]
set_false_path -hold                            -from [get_ports pix_rst_n]  -to [get_cells u_pix_reset_sync.*]
set_max_delay $lnk_period  -ignore_clock_latency -from [get_ports lnk_rst_n]  -to [get_cells u_lnk_reset_sync.*]
set_false_path -hold                            -from [get_ports lnk_rst_n]  -to [get_cells u_lnk_reset_sync.*]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.*]
set_false_path -hold                            -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.*]

# Both raw resets meet in the overlap detector of the buffer clear, which
# samples them on lnk_clk through its own synchronizer.
set_max_delay $lnk_period -ignore_clock_latency -from [get_ports {pix_rst_n lnk_rst_n}] -to [get_cells u_read_handoff.u_both_in_reset_sync.stage1*]
set_false_path -hold                           -from [get_ports {pix_rst_n lnk_rst_n}] -to [get_cells u_read_handoff.u_both_in_reset_sync.stage1*]

# The stop request is a level from outside, held until it is acknowledged,
# so it is bounded to one lnk_clk period into its synchronizer.
set_max_delay $lnk_period -ignore_clock_latency -from [get_ports lnk_stop_req] -to [get_cells u_read_handoff.u_stop_req_sync.stage1*]
set_false_path -hold                           -from [get_ports lnk_stop_req] -to [get_cells u_read_handoff.u_stop_req_sync.stage1*]

# ----------------------------------------------------------------------
# Crossings: pix_clk and lnk_clk
# ----------------------------------------------------------------------

# Gray line pointers change one bit a line. Their bits must reach the far
# synchronizer within one period of the faster clock of the pair, so that
# no two successive codes can be seen mixed. The write pointer is held to
# 3.5 ns, because the clock stop acknowledge counts on seeing it move
# before the delayed writing level falls, which takes under 2 lnk_clk
# periods less one pix_clk period (4.28 ns at 140 MHz).
set_max_delay 3.5         -ignore_clock_latency -from [get_cells u_write_unit.wr_ptr*]   -to [get_cells u_read_handoff.u_wr_ptr_sync.stage1*]
set_false_path -hold                           -from [get_cells u_write_unit.wr_ptr*]   -to [get_cells u_read_handoff.u_wr_ptr_sync.stage1*]
set_max_delay $lnk_period -ignore_clock_latency -from [get_cells u_read_handoff.rd_ptr*] -to [get_cells u_write_unit.u_rd_ptr_sync.stage1*]
set_false_path -hold                           -from [get_cells u_read_handoff.rd_ptr*] -to [get_cells u_write_unit.u_rd_ptr_sync.stage1*]

# Clear request and acknowledge are levels held until the far side answers,
# so each is bounded to one period of its destination clock.
set_max_delay $pix_period -ignore_clock_latency -from [get_cells u_read_handoff.clear_req*] -to [get_cells u_write_unit.u_clear_req_sync.stage1*]
set_false_path -hold                           -from [get_cells u_read_handoff.clear_req*] -to [get_cells u_write_unit.u_clear_req_sync.stage1*]
set_max_delay $lnk_period -ignore_clock_latency -from [get_cells u_write_unit.clear_ack*]   -to [get_cells u_read_handoff.u_clear_ack_sync.stage1*]
set_false_path -hold                           -from [get_cells u_write_unit.clear_ack*]   -to [get_cells u_read_handoff.u_clear_ack_sync.stage1*]

# The writing level is high for a whole line and falls before the write
# pointer moves, so it is bounded to one lnk_clk period like a level.
set writing_stage1 [get_cells -of_objects [get_pins -of_objects [get_nets u_read_handoff.u_line_writing_sync.stage1] -filter "direction == output"]]
set_max_delay $lnk_period -ignore_clock_latency -from [get_cells u_write_unit.line_writing*] -to $writing_stage1
set_false_path -hold                           -from [get_cells u_write_unit.line_writing*] -to $writing_stage1

# Bank metadata is loaded on the commit edge with the write pointer, and
# the link side reads it only after the pointer has passed its two-flop
# synchronizer. One lnk_clk period keeps it ahead of the pointer.
set_max_delay $lnk_period -ignore_clock_latency -from [get_cells u_write_unit.meta_bank*] -to [get_clocks lnk_clk]
set_false_path -hold                           -from [get_cells u_write_unit.meta_bank*] -to [get_clocks lnk_clk]

# The write side loads clear_taken on the edge that raises its clear
# acknowledge, and the read side looks at it only once that acknowledge
# has passed its synchronizer. One lnk_clk period keeps it ahead.
set_max_delay $lnk_period -ignore_clock_latency -from [get_cells u_write_unit.clear_taken*] -to [get_clocks lnk_clk]
set_false_path -hold                           -from [get_cells u_write_unit.clear_taken*] -to [get_clocks lnk_clk]

# ----------------------------------------------------------------------
# Crossings: ring_clk and pix_clk
# ----------------------------------------------------------------------

# Configuration push into the pixel shadow. The push register holds still
# from before the request until the acknowledge is seen, so the data and
# the request are both bounded to one pix_clk period.
set_max_delay $pix_period -ignore_clock_latency -from [get_cells u_ring_ctrl.u_pix_push.req*]  -to [get_cells u_pix_config.u_req_sync.stage1*]
set_false_path -hold                           -from [get_cells u_ring_ctrl.u_pix_push.req*]  -to [get_cells u_pix_config.u_req_sync.stage1*]
set_max_delay $pix_period -ignore_clock_latency -from [get_cells u_ring_ctrl.u_pix_push.data*] -to [get_cells u_pix_config.shadow*]
set_false_path -hold                           -from [get_cells u_ring_ctrl.u_pix_push.data*] -to [get_cells u_pix_config.shadow*]

# The push acknowledge is a level held until the request falls, bounded
# to one ring_clk period into the ring.
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_pix_config.ack*] -to [get_cells u_ring_ctrl.u_pix_push.u_ack_sync.stage1*]
set_false_path -hold                            -from [get_cells u_pix_config.ack*] -to [get_cells u_ring_ctrl.u_pix_push.u_ack_sync.stage1*]

# The flush after a ring reset is a level held until its answer is seen,
# in each direction, bounded like the request and the acknowledge.
set_max_delay $pix_period  -ignore_clock_latency -from [get_cells u_ring_ctrl.u_pix_push.flush*] -to [get_cells u_pix_config.u_flush_sync.stage1*]
set_false_path -hold                            -from [get_cells u_ring_ctrl.u_pix_push.flush*] -to [get_cells u_pix_config.u_flush_sync.stage1*]
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_pix_config.u_flush_sync.stage2*] -to [get_cells u_ring_ctrl.u_pix_push.u_flushed_sync.stage1*]
set_false_path -hold                            -from [get_cells u_pix_config.u_flush_sync.stage2*] -to [get_cells u_ring_ctrl.u_pix_push.u_flushed_sync.stage1*]

# Status snapshot. The hold register is loaded before the acknowledge
# toggles and stays until the next request, so the ring copies it by the
# synchronized acknowledge and the data gets one ring_clk period.
set_max_delay $pix_period  -ignore_clock_latency -from [get_cells u_ring_ctrl.u_pix_snapshot.req*] -to [get_cells u_pix_status.u_req_sync.stage1*]
set_false_path -hold                            -from [get_cells u_ring_ctrl.u_pix_snapshot.req*] -to [get_cells u_pix_status.u_req_sync.stage1*]
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_pix_status.ack*]  -to [get_cells u_ring_ctrl.u_pix_snapshot.u_ack_sync.stage1*]
set_false_path -hold                            -from [get_cells u_pix_status.ack*]  -to [get_cells u_ring_ctrl.u_pix_snapshot.u_ack_sync.stage1*]
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_pix_status.hold*] -to [get_cells u_ring_ctrl.u_pix_snapshot.copy*]
set_false_path -hold                            -from [get_cells u_pix_status.hold*] -to [get_cells u_ring_ctrl.u_pix_snapshot.copy*]

# The snapshot loop is cleared only while the ring and pix_clk are in reset
# together, so the reset that rises first releases the other domain's half.
# Each register released that way holds its own value then, ack and req by
# their own domain's reset and a second stage behind a cleared first stage,
# and a first stage may take either level. Recovery is bounded to one
# pix_clk period like the request, and removal stays timed.
set pix_status_loop [get_cells {u_pix_status.ack* u_pix_status.u_req_sync.stage*}]
set pix_ring_loop   [get_cells {u_ring_ctrl.u_pix_snapshot.req* u_ring_ctrl.u_pix_snapshot.u_ack_sync.stage*}]
set_max_delay $pix_period -ignore_clock_latency -from [get_cells u_ring_reset_sync.release_stage*] -to $pix_status_loop
set_max_delay $pix_period -ignore_clock_latency -from [get_cells u_pix_reset_sync.release_stage*]  -to $pix_ring_loop

# ----------------------------------------------------------------------
# Crossings: ring_clk and lnk_clk
# ----------------------------------------------------------------------

# Configuration push into the link shadow, as for the pixel side.
set_max_delay $lnk_period -ignore_clock_latency -from [get_cells u_ring_ctrl.u_lnk_push.req*]  -to [get_cells u_lnk_config.u_req_sync.stage1*]
set_false_path -hold                           -from [get_cells u_ring_ctrl.u_lnk_push.req*]  -to [get_cells u_lnk_config.u_req_sync.stage1*]
set_max_delay $lnk_period -ignore_clock_latency -from [get_cells u_ring_ctrl.u_lnk_push.data*] -to [get_cells u_lnk_config.shadow*]
set_false_path -hold                           -from [get_cells u_ring_ctrl.u_lnk_push.data*] -to [get_cells u_lnk_config.shadow*]

# The push acknowledge is a level held until the request falls, bounded
# to one ring_clk period into the ring.
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_lnk_config.ack*] -to [get_cells u_ring_ctrl.u_lnk_push.u_ack_sync.stage1*]
set_false_path -hold                            -from [get_cells u_lnk_config.ack*] -to [get_cells u_ring_ctrl.u_lnk_push.u_ack_sync.stage1*]

# The flush after a ring reset, as for the pixel side.
set_max_delay $lnk_period  -ignore_clock_latency -from [get_cells u_ring_ctrl.u_lnk_push.flush*] -to [get_cells u_lnk_config.u_flush_sync.stage1*]
set_false_path -hold                            -from [get_cells u_ring_ctrl.u_lnk_push.flush*] -to [get_cells u_lnk_config.u_flush_sync.stage1*]
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_lnk_config.u_flush_sync.stage2*] -to [get_cells u_ring_ctrl.u_lnk_push.u_flushed_sync.stage1*]
set_false_path -hold                            -from [get_cells u_lnk_config.u_flush_sync.stage2*] -to [get_cells u_ring_ctrl.u_lnk_push.u_flushed_sync.stage1*]

# Status snapshot, as for the pixel side.
set_max_delay $lnk_period  -ignore_clock_latency -from [get_cells u_ring_ctrl.u_lnk_snapshot.req*] -to [get_cells u_lnk_status.u_req_sync.stage1*]
set_false_path -hold                            -from [get_cells u_ring_ctrl.u_lnk_snapshot.req*] -to [get_cells u_lnk_status.u_req_sync.stage1*]
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_lnk_status.ack*]  -to [get_cells u_ring_ctrl.u_lnk_snapshot.u_ack_sync.stage1*]
set_false_path -hold                            -from [get_cells u_lnk_status.ack*]  -to [get_cells u_ring_ctrl.u_lnk_snapshot.u_ack_sync.stage1*]
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_lnk_status.hold*] -to [get_cells u_ring_ctrl.u_lnk_snapshot.copy*]
set_false_path -hold                            -from [get_cells u_lnk_status.hold*] -to [get_cells u_ring_ctrl.u_lnk_snapshot.copy*]

# The snapshot loop's clear, as for the pixel side, bounded to one lnk_clk
# period.
set lnk_status_loop [get_cells {u_lnk_status.ack* u_lnk_status.u_req_sync.stage*}]
set lnk_ring_loop   [get_cells {u_ring_ctrl.u_lnk_snapshot.req* u_ring_ctrl.u_lnk_snapshot.u_ack_sync.stage*}]
set_max_delay $lnk_period -ignore_clock_latency -from [get_cells u_ring_reset_sync.release_stage*] -to $lnk_status_loop
set_max_delay $lnk_period -ignore_clock_latency -from [get_cells u_lnk_reset_sync.release_stage*]  -to $lnk_ring_loop

# The clear epoch is a pulse of at least six lnk_clk periods in each
# buffer clear, and the ring marks every field for a push at each of its
# edges. It is bounded to one ring_clk period like a level, as is the clear
# hold, which stays high until the ring returns it on epoch_taken.
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_read_handoff.clear_epoch*] -to [get_cells u_ring_ctrl.u_epoch_sync.stage1*]
set_false_path -hold                            -from [get_cells u_read_handoff.clear_epoch*] -to [get_cells u_ring_ctrl.u_epoch_sync.stage1*]
set_max_delay $ring_period -ignore_clock_latency -from [get_cells u_read_handoff.clear_hold*] -to [get_cells u_ring_ctrl.u_hold_sync.stage1*]
set_false_path -hold                            -from [get_cells u_read_handoff.clear_hold*] -to [get_cells u_ring_ctrl.u_hold_sync.stage1*]
set_max_delay $lnk_period  -ignore_clock_latency -from [get_cells u_ring_ctrl.hold_seen*] -to [get_cells u_read_handoff.u_epoch_taken_sync.stage1*]
set_false_path -hold                            -from [get_cells u_ring_ctrl.hold_seen*] -to [get_cells u_read_handoff.u_epoch_taken_sync.stage1*]
