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
# Capture registers
# ----------------------------------------------------------------------

proc is_clock_gate {pin} {
    return [string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc pin_center {inst_name pin_name} {
    global block dbu
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each SRAM read clock can lead the latest lnk_clk register by no more
# than the skew limit, so the capture registers behind it belong at the
# late end of the band. Those that the tree clocks earlier than the trail
# margin get one delay buffer for their share of each leaf net.
proc clock_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name $clocks] eq $clock && ![is_clock_gate $pin]} {
            lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
        }
    }
    return $arrivals
}

set band_end [tcl::mathfunc::max {*}[lmap item [clock_arrivals lnk_clk] {lindex $item 0}]]
set early_captures {}
foreach item [clock_arrivals lnk_clk] {
    lassign $item arrival pin
    if {[regexp $capture_pattern [get_full_name $pin]] && $arrival < $band_end - $capture_trail_margin} {
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
        dict lappend early_captures [[$iterm getNet] getName] $pin
    }
}
set capture_report {}
dict for {net_name pins} $early_captures {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_center [get_full_name [get_cells -of_objects $pin]] CLK] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set before [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    set buffer [insert_buffer -buffer_cell $capture_clock_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name capture_clock_delay -net_name capture_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set after [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    lappend capture_report [format "%-28s %d registers  %.3f to %.3f ns" $net_name [llength $pins] $before $after]
}
set capture_file [open $reports/capture_clocks.rpt w]
puts $capture_file [format "band end %.3f ns, trail margin %.2f ns" $band_end $capture_trail_margin]
puts $capture_file [join $capture_report \n]
close $capture_file
puts [read [open $reports/capture_clocks.rpt]]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# Pin properties take the worst over all scenes, so the arrivals are
# read while the session holds only the functional mode at the slow corner
set earliest {}
set latest {}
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
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
        dict set latest $clock $arrival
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

# Delay buffers on one SRAM clock pin until it reaches the window's early
# bound. A pin hung on a tree net far away first gets a buffer beside that
# net's driver, so that its wire loads the buffer and not the tree: a bare
# wire of 700 um on an upper tree net spread the registers below it by
# 0.3 ns. That buffer is a strong one and drives the long wire, and a second
# one stands at the pin, since the SRAM's clock-to-output grows with the
# slew at its clock pin (7.07 ns at 0.58 ns behind a buf_2), and the trim
# stage sizes a read clock's last buffer.
proc add_delay_buffers {pin x y early tap} {
    global sram_clock_buffer sram_clock_tap_buffer sram_clock_max_buffers
    set added {}
    while {[llength $added] < 2 && $tap ne "" || [get_property $pin arrival_max_rise] < $early} {
        if {[llength $added] == $sram_clock_max_buffers} {
            error "[get_full_name $pin] still leads its window after [llength $added] buffers"
        }
        set cell $sram_clock_buffer
        set location [list $x $y]
        if {[llength $added] == 0 && $tap ne ""} {
            set cell $sram_clock_tap_buffer
            set location $tap
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
            -location $location -buffer_name sram_clock_delay -net_name sram_clock_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
        lappend added [get_full_name $buffer]
    }
    return $added
}

# Place of a tree net's driver, where a pin more than the isolation
# distance away takes its first buffer, or none
proc tap_location {net x y} {
    global dbu sram_clock_isolation
    if {$net eq "own"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            set tap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set tap_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {abs($tap_x - $x) + abs($tap_y - $y) > $sram_clock_isolation} {
                return [list $tap_x $tap_y]
            }
        }
    }
    return ""
}

# Takes the last COUNT delay buffers off a pin, nearest the pin first
proc strip_delay_buffers {iterm count} {
    for {set n 0} {$n < $count} {incr n} {
        set output [$iterm getNet]
        set driver ""
        foreach other [$output getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        set input [[$driver findITerm A] getNet]
        $iterm disconnect
        $iterm connect $input
        $driver setDoNotTouch 0
        odb::dbInst_destroy $driver
        if {[llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

set sram_report {}
foreach sram_clock $sram_clocks {
    lassign $sram_clock inst_name pin_name clock root
    lassign [dict get $sram_clock_lead $clock] reference least most
    set bound [dict get [set $reference] $clock]
    set late  [expr {$bound - $least}]
    set early [expr {$bound - $most}]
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

    # Within reach the latest net first, then the nearest beyond. A pin that
    # leads its window gets delay buffers, about 0.1 ns each, which can step
    # over a narrow window: those are taken out again and the next net tried,
    # and if none lands, the pin keeps the try that ended nearest the window.
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin [get_pins $inst_name/$pin_name]
    set tries {}
    if {[$iterm getNet] ne "NULL" && [get_property $pin arrival_max_rise] <= $late} {
        lappend tries [list own "its own branch"]
    }
    set order [lsort -integer -index 1 [lsort -real -index 0 $candidates]]
    foreach candidate [lrange $order 0 [expr {$sram_clock_tries - 1}]] {
        lassign $candidate key beyond distance net
        lappend tries [list $net [format "%s, %.0f um" [$net getName] $distance]]
    }

    set best ""
    foreach try $tries {
        lassign $try net joined
        if {$net ne "own"} {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            estimate_parasitics -placement
        }
        set hung [get_property $pin arrival_max_rise]
        if {$hung > $late} {
            continue
        }
        set tap [tap_location $net $pin_x $pin_y]
        set added [add_delay_buffers $pin $pin_x $pin_y $early $tap]
        set arrival [get_property $pin arrival_max_rise]
        set miss [expr {$arrival > $late ? $arrival - $late : ($arrival < $early ? $early - $arrival : 0.0)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $try]
        }
        if {$miss == 0.0} {
            break
        }
        strip_delay_buffers $iterm [llength $added]
        estimate_parasitics -placement
    }
    if {$best eq ""} {
        error "$inst_name/$pin_name finds no tree net of $clock early enough for its window"
    }
    if {[lindex $best 0] > 0.0} {
        lassign [lindex $best 1] net joined
        if {$net ne "own"} {
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
        }
        set hung [get_property $pin arrival_max_rise]
        set added [add_delay_buffers $pin $pin_x $pin_y $early [tap_location $net $pin_x $pin_y]]
        set joined "$joined, window missed by [format %.3f [lindex $best 0]] ns"
    }
    set added [llength $added]
    lappend sram_report [format "%-40s %-8s %6.3f %6.3f %6.3f %6.3f  %d buffers  on %s" $inst_name/$pin_name $clock \
        [dict get $earliest $clock] [dict get $latest $clock] $hung [get_property $pin arrival_max_rise] $added $joined]
}
set sram_file [open $reports/sram_clocks.rpt w]
puts $sram_file [format "%-40s %-8s %6s %6s %6s %6s" pin clock first last hung after]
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
