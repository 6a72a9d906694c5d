# ----------------------------------------------------------------------
# cts.tcl    Clock trees and timing repair
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage place
read_sdc $sdc
source $platform/setRC.tcl

set reports $build/cts
file mkdir $reports

set_routing_layers -signal $signal_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so clusters of
# eight sinks at most
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew

set ::clock_tree_built 1
read_sdc $sdc

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

proc is_clock_gate {pin} {
    return [string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc pin_center {inst_name pin_name} {
    global block dbu
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pin properties take the worst over all scenes, so the arrivals are
# read while the session holds only the functional mode at the slow corner
set earliest {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [is_clock_gate $pin]} {
        continue
    }
    set clock [get_name $clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *u_sram* [get_full_name $pin]]} {
        lappend macro_pins $pin
    } elseif {![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock]} {
        dict set earliest $clock $arrival
    }
}

# The tree builder balances the SRAM clock pins on a branch of their own,
# and at the column's middle pair that branch came out 0.7 ns short of the
# write registers behind the write gate. Each pin that leads its clock's
# earliest flop by more than the allowed lead gets buffers in front of it.
set sram_report {}
foreach pin $macro_pins {
    set clock  [get_name [get_property $pin clocks]]
    set target [expr {[dict get $earliest $clock] - $sram_clock_lead}]
    set before [get_property $pin arrival_max_rise]
    set name   [get_full_name $pin]
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set added 0
    while {[get_property $pin arrival_max_rise] < $target} {
        if {$added == 6} {
            error "$name still leads $clock by more than $sram_clock_lead ns after $added buffers"
        }
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin \
            -location [pin_center $inst_name $pin_name] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr added
    }
    lappend sram_report [format "%-40s %-8s %6.3f %6.3f %6.3f  %d buffers" $name $clock \
        [dict get $earliest $clock] $before [get_property $pin arrival_max_rise] $added]
}
set sram_file [open $reports/sram_clocks.rpt w]
puts $sram_file [format "%-40s %-8s %6s %6s %6s" pin clock flops before after]
puts $sram_file [join $sram_report \n]
close $sram_file
puts [join $sram_report \n]

detailed_placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup and hold in both modes at both corners.  The SDC is read again
# behind the tree, so that the port budgets see the clock latency.
read_scenes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_scenes $reports
report_clock_skew > $reports/skew.rpt
foreach scene $scenes {
    report_clock_latency -scenes $scene > $reports/latency_$scene.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

write_stage cts
