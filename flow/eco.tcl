# ----------------------------------------------------------------------
# eco.tcl    Timing, limit and routing repair on the routed block
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage $eco_from
set ::clock_tree_built 1
read_scenes

set reports $build/$eco_stage
file mkdir $reports

set_routing_layers -signal $signal_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A folder of sign-off extractions (CORNER.spef) replaces the route
# stage's own, one file for each corner
set parasitics [expr {[info exists env(FLOW_ECO_PARASITICS)] ? $env(FLOW_ECO_PARASITICS) : ""}]
if {$parasitics eq ""} {
    read_spef $build/$eco_from/$design.spef
} else {
    foreach scene $scenes {
        set corner [lindex [split $scene _] 1]
        set files [glob -nocomplain $parasitics/${corner}_*.spef]
        if {[llength $files] != 1} {
            error "expected one ${corner}_*.spef in $parasitics, found [llength $files]"
        }
        read_spef -corner $scene [lindex $files 0]
    }
}

# ----------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------

# Scenes whose worst slack lies under the margin
proc shortfall {delay margin} {
    global scenes
    set short {}
    foreach scene $scenes {
        lassign [scene_slack $scene $delay] slack
        if {$slack ne "" && $slack < $margin} {
            lappend short "$scene $slack"
        }
    }
    return $short
}

proc find_violations {route_report} {
    global eco_setup_margin eco_hold_margin
    set found {}
    foreach {kind delay margin} [list setup max $eco_setup_margin hold min $eco_hold_margin] {
        set short [shortfall $delay $margin]
        if {[llength $short] > 0} {
            dict set found $kind "[join $short {, }] ns, margin $margin ns"
        }
    }
    sta::with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set over [regexp -all {VIOLATED} $limits]
    if {$over > 0} {
        dict set found limits "$over pins over slew, capacitance or fanout"
    }
    set markers 0
    if {[file exists $route_report]} {
        set markers [regexp -all -line {^\s*violation type:} [read [open $route_report]]]
    }
    if {$markers > 0} {
        dict set found router "$markers markers in $route_report"
    }
    set antennas [check_antennas]
    if {$antennas > 0} {
        dict set found antenna "$antennas nets"
    }
    return $found
}

set violations [find_violations $build/$eco_from/drc.rpt]

# ----------------------------------------------------------------------
# SRAM read clocks
# ----------------------------------------------------------------------

# The tree stage's estimates read long clock wires up to 0.25 ns slow, so
# each read clock pin that joined the tree afterwards is brought into its
# window again on the routed wires. Pin properties hold the worst of every
# scene of a session, and the shift mode's scan_clk reaches the trees by
# another root, so the arrivals are read in a session of the functional
# mode at the slow corner alone.
if {[catch {exec [info nameofexecutable] -threads 4 -no_init -exit flow/sram_trim.tcl 2>@1} output]} {
    error "SRAM clock trim: $output"
}
set clock_trims {}
foreach line [split [read [open $reports/sram_clocks.rpt]] \n] {
    if {[regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([-+][0-9]+)$} $line -> inst_name pin_name arrival target steps]} {
        lappend clock_trims [list $inst_name $pin_name [expr {$steps}]]
    }
}
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_count
    }
}
if {[llength $clock_trims] != [llength $sram_clocks_after_tree] * $sram_count} {
    error "SRAM clock trim: [llength $clock_trims] pins read from $reports/sram_clocks.rpt"
}
set trim_count 0
foreach trim $clock_trims {
    if {[lindex $trim end] != 0} {
        incr trim_count
    }
}

# Capture registers that the routed tree clocks early, by leaf net
set capture_groups {}
foreach line [lrange [split [string trim [read [open $reports/capture_clocks.rpt]]] \n] 1 end] {
    lappend capture_groups [lrange $line 1 end]
}
if {[llength $capture_groups] > 0} {
    dict set violations capture_clocks "[llength $capture_groups] groups of capture registers early"
}

# Sizes that the trim round chose for a group's delay buffer, by the
# group's first register
set capture_masters {}
if {[file exists $reports/capture_masters.rpt]} {
    foreach line [split [string trim [read [open $reports/capture_masters.rpt]]] \n] {
        if {$line ne ""} {
            dict set capture_masters [lindex $line 0] [lindex $line 1]
        }
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Delay buffers right at a pin, nearest the pin first
proc pin_delay_buffers {iterm} {
    global sram_clock_buffer
    set buffers {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match sram_clock_* [$driver getName]]
                || [[$driver getMaster] getName] ne $sram_clock_buffer
                || [llength [$net getITerms]] != 2} {
            return $buffers
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
}

# Delay buffers of a read clock's chain, nearest the pin first, past its
# own buffer where the trim round sized that
proc chain_delay_buffers {iterm} {
    global sram_clock_buffer sram_clock_fine_cells
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver ne "" && [string match sram_clock_* [$driver getName]] && [llength [$net getITerms]] == 2
            && [[$driver getMaster] getName] ne $sram_clock_buffer
            && [[$driver getMaster] getName] in $sram_clock_fine_cells} {
        set iterm [$driver findITerm A]
    }
    return [pin_delay_buffers $iterm]
}

if {$trim_count > 0} {
    dict set violations sram_clocks "$trim_count read clock pins outside their window"
}

# Read clock delay buffers that the trim round sizes for the last few
# picoseconds of setup
set resizes {}
if {[file exists $reports/resize.rpt]} {
    foreach line [split [string trim [read [open $reports/resize.rpt]]] \n] {
        if {$line ne ""} {
            lappend resizes [lrange $line 0 1]
        }
    }
}
if {[llength $resizes] > 0} {
    dict set violations sizes "[llength $resizes] read clock buffers to size"
}

# Nets that sign-off's extraction of the stage before read as open
set open_nets {}
set open_file $build/extraction/$eco_from/open_nets.txt
if {[file exists $open_file]} {
    foreach name [split [string trim [read [open $open_file]]] \n] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "open net $name of $open_file is not in the layout"
        }
        lappend open_nets $net
    }
}
if {[llength $open_nets] > 0} {
    dict set violations opens "[llength $open_nets] nets open at sign-off's extraction"
}
set summary [open $reports/summary.rpt w]
puts $summary "before"
dict for {kind text} $violations {
    puts $summary [format "  %-8s %s" $kind $text]
}
flush $summary
puts [read [open $reports/summary.rpt]]

# A clean layout passes through unchanged, with the route stage's wires
if {[dict size $violations] == 0} {
    puts $summary "  nothing to repair"
    close $summary
    write_stage $eco_stage
    file copy -force $build/$eco_from/$design.spef $build/$eco_stage/$design.spef
    report_scenes $reports
    exit 0
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set connections [$net getName] [lsort $pins]
}

global_route -start_incremental

# Its wires go, and a tie cell that drives it moves to the next row down,
# since the router draws the same wires again from the same place
foreach net $open_nets {
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            $inst setLocation $x [expr {$y - round($row_height * $dbu)}]
        }
    }
    set iterm [lindex [$net getITerms] 0]
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    [$iterm getInst] setDoNotTouch $held
}

foreach group $capture_groups {
    set steps [lindex $group 0]
    set names [lrange $group 1 end]
    if {$steps < 0} {
        set first [[$block findInst [lindex $names 0]] findITerm CLK]
        for {set n 0} {$n < -$steps} {incr n} {
            set output [$first getNet]
            set driver ""
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set input [[$driver findITerm A] getNet]
            foreach name $names {
                set iterm [[$block findInst $name] findITerm CLK]
                $iterm disconnect
                $iterm connect $input
            }
            $driver setDoNotTouch 0
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $output
        }
        continue
    }
    set x 0.0
    set y 0.0
    foreach name $names {
        set box [[[$block findInst $name] findITerm CLK] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $names]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $names]}]
    }
    set master $capture_clock_buffer
    if {[dict exists $capture_masters [lindex $names 0]]} {
        set master [dict get $capture_masters [lindex $names 0]]
    }
    for {set n 0} {$n < $steps} {incr n} {
        set buffer [insert_buffer -buffer_cell $master -load_pins [lmap name $names {sta::find_pin $name/CLK}] \
            -location [list $x $y] -buffer_name capture_clock_delay -net_name capture_clock_delay]
        set_dont_touch $buffer
    }
}

# Sizes first, so that a chain whose own buffer takes a new size gives back
# the buffer behind it
foreach resize $resizes {
    lassign $resize name master
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    replace_cell $name $master
    $inst setDoNotTouch 1
}

foreach trim $clock_trims {
    lassign $trim inst_name pin_name steps
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set n 0} {$n < $steps} {incr n} {
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $inst_name/$pin_name] \
            -location $location -buffer_name sram_clock_trim -net_name sram_clock_trim]
        set_dont_touch $buffer
    }
    foreach driver [lrange [chain_delay_buffers $iterm] 0 [expr {-$steps - 1}]] {
        set output [[$driver findITerm X] getNet]
        set input [[$driver findITerm A] getNet]
        foreach sink [$output getITerms] {
            set sink_inst [$sink getInst]
            if {$sink_inst ne $driver} {
                set held [$sink_inst isDoNotTouch]
                $sink_inst setDoNotTouch 0
                $sink disconnect
                $sink connect $input
                $sink_inst setDoNotTouch $held
            }
        }
        $driver setDoNotTouch 0
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
    }
}

# Buffering for the limits can cost setup, so slack is read again after it
if {[dict exists $violations limits]} {
    repair_design
}
if {[llength [shortfall max $eco_setup_margin]] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[llength [shortfall min $eco_hold_margin]] > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Cells that the repair left where they were stay put, so that only new,
# resized and moved cells are placed again
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/placement.rpt
global_connect

# Wires of every net whose pins changed or moved are routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set changed $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        lappend pins "$inst_name/[[$iterm getMTerm] getName]"
        if {[dict exists $changed $inst_name]} {
            set touched 1
        }
    }
    set name [$net getName]
    if {$touched || ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

# The repair itself also strips the wires of the nets that it edits
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set text "[dict size $changed] cells new, resized or moved, $unrouted nets to route ($rerouted unwired here)"
puts $text
puts $summary "  $text"

# The router writes a congestion report only where there is overflow, so
# an old report goes first
file delete -force $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    foreach line [split [read [set handle [open $reports/congestion.rpt]]] \n] {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $handle
}
puts $summary "  global route overflow $overflow tracks"

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# Rerouted nets can break antenna rules again, so diodes and routing are
# repeated until the checker is clean
for {set round 1} {$round <= $eco_rounds} {incr round} {
    detailed_route \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $reports/drc.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
    if {[check_antennas -report_file $reports/antenna.rpt] == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_connect
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# As in the route stage, the database goes out ahead of extraction
write_stage $eco_stage
restore_cut_resistances
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$eco_stage/$design.spef
read_spef $build/$eco_stage/$design.spef

set remaining [find_violations $reports/drc.rpt]
puts $summary "after"
dict for {kind text} $remaining {
    puts $summary [format "  %-8s %s" $kind $text]
}
if {[dict size $remaining] == 0} {
    puts $summary "  nothing left"
}
close $summary
puts [read [open $reports/summary.rpt]]

report_scenes $reports
report_checks -path_delay max -group_path_count 5 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
