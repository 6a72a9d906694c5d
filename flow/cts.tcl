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

# The SRAM's clock-to-output takes most of the lnk_clk period, so each
# SRAM clock pin should lead the earliest register of its clock by a
# little, which its address inputs, with nanoseconds to spare, can give.
# The tree builder balances the pins with the registers instead, or on a
# branch of their own up to 0.7 ns early (run 004). A pin that lags the
# window is moved to the nearest tree net that is early enough, and one
# that leads it gets delay buffers on its own pin.
set tree_drivers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        lappend tree_drivers $inst
    }
}

set sram_report {}
foreach pin $macro_pins {
    set clock  [get_name [get_property $pin clocks]]
    lassign [dict get $sram_clock_lead $clock] least most
    set late   [expr {[dict get $earliest $clock] - $least}]
    set early  [expr {[dict get $earliest $clock] - $most}]
    set before [get_property $pin arrival_max_rise]
    set name   [get_full_name $pin]
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    lassign [pin_center $inst_name $pin_name] pin_x pin_y
    set moved ""

    if {$before > $late} {
        set candidates {}
        foreach driver $tree_drivers {
            set output [get_pins [$driver getName]/X]
            set clocks [get_property $output clocks]
            if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
                continue
            }
            set net [[$driver findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > $cts_cluster_size} {
                continue
            }
            if {[get_property $output arrival_max_rise] > $late - $sram_clock_wire} {
                continue
            }
            set box [$driver getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pin_x)
                                + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y)}]
            lappend candidates [list $distance $net]
        }

        # Nearest first; a net whose wire to the pin makes it late again
        # is given up for the next
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_clock_tries - 1}]] {
            lassign $candidate distance net
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
            if {[get_property $pin arrival_max_rise] <= $late} {
                set moved [format "moved to %s, %.0f um" [$net getName] $distance]
                break
            }
        }
        if {$moved eq ""} {
            error "$name lags $clock by [format %.3f [expr {$before - $late}]] ns on every tree net tried"
        }
    }

    set added 0
    while {[get_property $pin arrival_max_rise] < $early} {
        if {$added == 6} {
            error "$name still leads $clock by more than $most ns after $added buffers"
        }
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin \
            -location [list $pin_x $pin_y] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr added
    }
    lappend sram_report [format "%-40s %-8s %6.3f %6.3f %6.3f  %d buffers  %s" $name $clock \
        [dict get $earliest $clock] $before [get_property $pin arrival_max_rise] $added $moved]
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
