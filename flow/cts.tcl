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

# The tree builder balances the SRAM clock pins against the registers, or
# on a branch of their own up to 0.7 ns early (run 004), and deepened the
# whole lnk_clk tree to do it. The read clocks, which sit among the capture
# registers, stay off the tree while it is built and join it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {A_CLK B_CLK} {
        set pin [get_pins [$inst getName]/$pin_name]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "[get_full_name $pin] has clocks {[get_name $clocks]}"
        }
        set iterm [$inst findITerm $pin_name]
        lappend sram_clocks [list [$inst getName] $pin_name [get_name $clocks] [[$iterm getNet] getName]]
        if {[get_name $clocks] in $sram_clocks_after_tree} {
            $iterm disconnect
        }
    }
}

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
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [is_clock_gate $pin]} {
        continue
    }
    set clock [get_name $clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock]} {
        dict set earliest $clock $arrival
    }
}

# The SRAM's clock-to-output takes most of the lnk_clk period and its
# address inputs have nanoseconds to spare, so each read clock leads the
# registers a little. Each SRAM clock pin that is off the tree or late
# joins the latest tree net within reach that is early enough for its
# window, and one that then leads the window gets delay buffers on its
# own pin.
# A clock gate's output carries the same clock, so a net counts only if
# buffers alone lead up to the pin's own root net
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set tree_drivers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        lappend tree_drivers $inst
    }
}

set sram_report {}
foreach sram_clock $sram_clocks {
    lassign $sram_clock inst_name pin_name clock root
    lassign [dict get $sram_clock_lead $clock] least most
    set late  [expr {[dict get $earliest $clock] - $least}]
    set early [expr {[dict get $earliest $clock] - $most}]
    lassign [pin_center $inst_name $pin_name] pin_x pin_y

    set candidates {}
    foreach driver $tree_drivers {
        set output [get_pins [$driver getName]/X]
        set clocks [get_property $output clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
            continue
        }
        set net [[$driver findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $cts_cluster_size || [tree_root $net] ne $root} {
            continue
        }
        if {[get_property $output arrival_max_rise] > $late - $sram_clock_wire} {
            continue
        }
        set box [$driver getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pin_x)
                            + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y)}]
        set arrival [get_property $output arrival_max_rise]
        lappend candidates [list [expr {$distance <= $sram_clock_reach ? -$arrival : $distance}] \
            [expr {$distance > $sram_clock_reach}] $distance $net]
    }

    # Within reach the latest net first, then the nearest beyond; a net
    # whose wire to the pin makes it late is given up for the next
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin [get_pins $inst_name/$pin_name]
    set joined ""
    if {[$iterm getNet] ne "NULL" && [get_property $pin arrival_max_rise] <= $late} {
        set joined "its own branch"
        set candidates {}
    }
    set order [lsort -integer -index 1 [lsort -real -index 0 $candidates]]
    foreach candidate [lrange $order 0 [expr {$sram_clock_tries - 1}]] {
        lassign $candidate key beyond distance net
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        estimate_parasitics -placement
        if {[get_property $pin arrival_max_rise] <= $late} {
            set joined [format "%s, %.0f um" [$net getName] $distance]
            break
        }
    }
    if {$joined eq ""} {
        error "$inst_name/$pin_name finds no tree net of $clock early enough for its window"
    }
    set hung [get_property $pin arrival_max_rise]

    set added 0
    while {[get_property $pin arrival_max_rise] < $early} {
        if {$added == $sram_clock_max_buffers} {
            error "$inst_name/$pin_name still leads $clock by more than $most ns after $added buffers (hung at [format %.3f $hung] on $joined, window [format %.3f $early] to [format %.3f $late])"
        }
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin \
            -location [list $pin_x $pin_y] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr added
    }
    lappend sram_report [format "%-40s %-8s %6.3f %6.3f %6.3f  %d buffers  on %s" $inst_name/$pin_name $clock \
        [dict get $earliest $clock] $hung [get_property $pin arrival_max_rise] $added $joined]
}
set sram_file [open $reports/sram_clocks.rpt w]
puts $sram_file [format "%-40s %-8s %6s %6s %6s" pin clock flops hung after]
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
