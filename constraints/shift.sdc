# ----------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The link clock is that of the 2.8 Gb/s grade unless LNK_PERIOD and
# LNK_UNCERTAINTY give another, as in functional mode.
set lnk_period      [expr {[info exists ::env(LNK_PERIOD)] ? $::env(LNK_PERIOD) : 7.1428}]
set lnk_uncertainty [expr {[info exists ::env(LNK_UNCERTAINTY)] ? $::env(LNK_UNCERTAINTY) : 0.215}]

create_clock -name lnk_clk  -period $lnk_period [get_ports lnk_clk]
create_clock -name pix_clk  -period 10.0   [get_ports pix_clk]
create_clock -name ring_clk -period 40.0   [get_ports ring_clk]
create_clock -name scan_clk -period 40.0   [get_ports scan_clk]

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

# Shift: the root muxes hand every tree to scan_clk, and the synchronized
# resets are held inactive.
set_case_analysis 1 [get_ports scan_mode]

# Shift: every flop takes its scan input and every clock gate is open. The
# timer still checks the D pins as well, so functional paths are timed on
# scan_clk in this mode.
set_case_analysis 1 [get_ports scan_en]

# The timer keeps both data arcs of a mux whatever its select, so the
# functional clocks would still reach their trees. Cut the functional leg
# of each root mux.
set_disable_timing -from A0 -to X [get_cells u_*_clock_mux.u_cell]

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
# Ports against scan_clk
# ----------------------------------------------------------------------

# The tester drives every input from the scan_clk edge at the pin, so the
# layout must give each input hold delay of about the scan_clk insertion
# delay, and the raw resets the same against removal.
set_input_delay  -clock scan_clk -max 16.0 [all_inputs -no_clocks]
set_input_delay  -clock scan_clk -min  0.0 [all_inputs -no_clocks]

set_output_delay -clock scan_clk -max 16.0 [all_outputs]
set_output_delay -clock scan_clk -min  0.0 [all_outputs]
