# ----------------------------------------------------------------------
# lane_invert.tcl    Lane inversion patch on the routed 1.0 block
# ----------------------------------------------------------------------

source flow/settings.tcl

set start     $env(PATCH_START)
set patch     $env(PATCH_FILE)
set reports   $build/route
set max_loads $cts_cluster_size

# A new register's clock wire from its leaf buffer, longest, as the tree's
# clusters are 60 um across
set clock_reach 100.0
file mkdir $reports

read_db $start
foreach lib $slow_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------

remove_fillers

set start_status {}
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

source $patch

# ----------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    return {}
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "patch names net $name, which the start lacks"
    }
    return $net
}

# Loads of a net that count against the fanout limit
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------
# New nets and cells
# ----------------------------------------------------------------------

set cuts {}
foreach {ident candidates} $patch_nets {
    if {[llength $candidates] == 0} {
        odb::dbNet_create $block $ident
    } else {
        dict set cuts $ident $candidates
    }
}

set new_cells {}
set cell_pins {}
set cell_clock {}
set chosen {}
foreach cell $patch_cells {
    lassign $cell name master pins clock
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    lappend new_cells $inst
    dict set cell_pins $name $pins
    dict set cell_clock $name $clock
}

# The endpoint pins that the patch drives anew, and the cells it empties
set anchors {}
foreach item $patch_rewire {
    lassign $item inst_name pin ident
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch rewires $inst_name, which the start lacks"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $ident]
    dict lappend anchors $ident [center $inst]
}
set removed {}
foreach inst_name $patch_remove {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch removes $inst_name, which the start lacks"
    }
    lappend removed [list $inst_name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# A cell goes next to its loads: the endpoint registers that it drives, or
# the new cells that read its output. A cell whose loads are not placed
# yet goes to the mean of its inputs instead, the drivers of its start nets
# and the new cells that drive it. Cut nets with several candidates join
# once a first place is known, each use taking the candidate driven nearest.
set position {}
set load_points {}
set input_points {}
set readers {}
set drivers {}
set out_idents {}
set in_idents {}
foreach name [dict keys $cell_pins] {
    set inst [$block findInst $name]
    set loads {}
    set inputs {}
    foreach {pin ident} [dict get $cell_pins $name] {
        if {$ident eq "clock"} {
            continue
        }
        if {[[$inst findITerm $pin] isOutputSignal]} {
            dict lappend drivers $ident $name
            dict lappend out_idents $name $ident
            if {[dict exists $anchors $ident]} {
                lappend loads {*}[dict get $anchors $ident]
            }
            continue
        }
        dict lappend readers $ident $name
        dict lappend in_idents $name $ident
        if {[string match old:* $ident]} {
            set point [driver_center [find_net [string range $ident 4 end]]]
        } elseif {[dict exists $cuts $ident] && [llength [dict get $cuts $ident]] == 1} {
            set point [driver_center [find_net [lindex [dict get $cuts $ident] 0]]]
        } else {
            set point ""
        }
        if {$point ne ""} {
            lappend inputs $point
        }
    }
    dict set load_points $name $loads
    dict set input_points $name $inputs
}

# Clock tree leaves: nets driven by tree buffers, traced up to the
# source through buffers alone, so that a gated branch never clocks a
# register of its ungated source
proc tree_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
            if {$driver eq ""} {
                return "port:[$net getName]"
            }
            return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# the nearest leaf with a sink to spare
proc nearest_leaf {names point} {
    set best ""
    set best_distance ""
    foreach name $names {
        set net [find_net $name]
        if {[load_count $net] >= $::max_loads} {
            continue
        }
        set d [distance [driver_center $net] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        dict lappend leaves [tree_source $net] [$net getName]
    }
}

# A new bit of a register that 1.0 already has goes beside the old bits,
# in the same domain and under the same clock tree
set sibling_points {}
foreach cell $patch_cells {
    lassign $cell name master pins clock
    if {$clock eq ""} {
        continue
    }
    set base [lindex [split $name "\\"] 0]
    set points {}
    foreach inst [$block getInsts] {
        set other [$inst getName]
        if {[dict exists $start_status $other] && [string first "$base\\\[" $other] == 0} {
            lappend points [center $inst]
        }
    }
    # a register of a clock gate of its own goes beside that gate's registers
    if {[llength $points] == 0 && [string match *_gate.* $clock] && [dict exists $leaves $clock]} {
        foreach leaf [dict get $leaves $clock] {
            foreach iterm [[find_net $leaf] getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend points [center [$iterm getInst]]
                }
            }
        }
    }
    if {[llength $points] > 0} {
        dict set sibling_points $name $points
    }
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc neighbours {map idents name} {
    global position
    set points {}
    foreach ident $idents {
        if {![dict exists $map $ident]} {
            continue
        }
        foreach other [dict get $map $ident] {
            if {$other ne $name && [dict exists $position $other]} {
                lappend points [dict get $position $other]
            }
        }
    }
    return $points
}

proc settle {rounds} {
    global position load_points input_points cell_pins readers drivers out_idents in_idents sibling_points
    for {set round 0} {$round < $rounds} {incr round} {
        foreach name [dict keys $cell_pins] {
            set outs [expr {[dict exists $out_idents $name] ? [dict get $out_idents $name] : {}}]
            set ins [expr {[dict exists $in_idents $name] ? [dict get $in_idents $name] : {}}]
            set loads [concat [dict get $load_points $name] [neighbours $readers $outs $name]]
            set inputs [concat [dict get $input_points $name] [neighbours $drivers $ins $name]]
            if {[dict exists $sibling_points $name]} {
                dict set position $name [mean [dict get $sibling_points $name]]
            } elseif {[llength $loads] > 0} {
                dict set position $name [mean $loads]
            } elseif {[llength $inputs] > 0} {
                dict set position $name [mean $inputs]
            }
        }
    }
}
settle 30

# Loads that the patch adds to start nets, which the fanout split below
# puts behind buffers of their own
set added_loads {}

# A start net can take another patch load while its own loads and one
# buffer for each group of added loads stay within the limit
proc usable {net} {
    global added_loads max_loads
    set name [$net getName]
    if {[string match eco_* $name]} {
        return 1
    }
    set added [expr {[dict exists $added_loads $name] ? [dict get $added_loads $name] : 0}]
    set own [expr {[load_count $net] - $added}]
    return [expr {$own + ($added + $max_loads) / $max_loads <= $max_loads}]
}

proc add_load {net} {
    global added_loads
    dict incr added_loads [$net getName]
}

proc nearest_candidate {candidates point} {
    set best ""
    set best_key ""
    foreach name $candidates {
        set net [find_net $name]
        set at [driver_center $net]
        if {$at eq ""} {
            continue
        }
        # a full net is taken only when no other is left
        set key [expr {[distance $at $point] + ([usable $net] ? 0 : 1e6)}]
        if {$best eq "" || $key < $best_key} {
            set best $net
            set best_key $key
        }
    }
    return $best
}

# A cell that reads cut nets of several candidates is placed by the
# nearest of them, where it has no loads to go by
foreach name [dict keys $cell_pins] {
    if {![dict exists $position $name]} {
        error "$name has no neighbour to place it by"
    }
    set point [dict get $position $name]
    set points [dict get $input_points $name]
    foreach {pin ident} [dict get $cell_pins $name] {
        if {[dict exists $cuts $ident] && [llength [dict get $cuts $ident]] > 1} {
            lappend points [driver_center [nearest_candidate [dict get $cuts $ident] $point]]
        }
    }
    dict set input_points $name $points
}
settle 30

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# A cut pin joins the nearest candidate with a load to spare. Where every
# candidate is full, an inverter on the nearest net of the opposite value
# with room, or else a clone of the nearest candidate's driver, makes one
# beside the new cells, and later uses of the same cut share it while it
# has room.
set clones {}
set inverter_cell sg13g2_inv_1
proc cut_net {ident point} {
    global cuts clones block db dbu max_loads clone_report patch_complements inverter_cell
    set candidates [dict get $cuts $ident]
    if {[dict exists $clones $ident]} {
        lappend candidates {*}[dict get $clones $ident]
    }
    set net [nearest_candidate $candidates $point]
    if {[usable $net]} {
        add_load $net
        return $net
    }
    if {[dict exists $patch_complements $ident]} {
        set opposite [nearest_candidate [dict get $patch_complements $ident] $point]
        if {[usable $opposite]} {
            add_load $opposite
            set index [llength $clone_report]
            set inverter [odb::dbInst_create $block [$db findMaster $inverter_cell] eco_clone_$index]
            set out [odb::dbNet_create $block eco_clone_net_$index]
            [$inverter findITerm A] connect $opposite
            [$inverter findITerm Y] connect $out
            lassign $point x y
            $inverter setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
            $inverter setPlacementStatus PLACED
            dict lappend clones $ident [$out getName]
            lappend clone_report [format "%-24s inverter of %-24s for %s" [$inverter getName] [$opposite getName] $ident]
            lappend ::new_cells $inverter
            return $out
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "every candidate of $ident is full, and [$net getName] has no cell to clone"
    }
    set original [$driver getInst]
    set index [llength $clone_report]
    set clone [odb::dbInst_create $block [$original getMaster] eco_clone_$index]
    set out [odb::dbNet_create $block eco_clone_net_$index]
    foreach iterm [$original getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect $out
        } else {
            if {![usable $input]} {
                error "[$original getName] cannot be cloned for $ident: its input [$input getName] is full"
            }
            add_load $input
            [$clone findITerm [[$iterm getMTerm] getName]] connect $input
        }
    }
    lassign $point x y
    $clone setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $clone setPlacementStatus PLACED
    dict lappend clones $ident [$out getName]
    lappend clone_report [format "%-24s clone of %-24s for %s" [$clone getName] [$original getName] $ident]
    lappend ::new_cells $clone
    return $out
}
set clone_report {}

set clock_report {}
set clock_pins {}
foreach cell $patch_cells {
    lassign $cell name master pins clock
    set inst [$block findInst $name]
    set point [dict get $position $name]
    foreach {pin ident} $pins {
        set iterm [$inst findITerm $pin]
        if {$ident eq "clock"} {
            if {![dict exists $leaves $clock]} {
                error "no clock tree leaf comes from $clock for $name"
            }
            lappend clock_pins [list $name $pin $clock]
            continue
        } elseif {$ident eq "1'b0" || $ident eq "1'b1"} {
            error "$name/$pin is tied in the patch, and the patch gives no tie cell"
        } elseif {[string match old:* $ident]} {
            set net [find_net [string range $ident 4 end]]
            add_load $net
        } elseif {[dict exists $cuts $ident]} {
            set net [cut_net $ident $point]
        } else {
            set net [find_net $ident]
        }
        $iterm connect $net
    }
    lassign $point x y
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

global_connect

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# The constraints find cells by name, so they are read once the new
# registers exist, and sign-off's extraction of the start times the
# nets that the patch leaves alone
read_scenes
foreach scene $scenes {
    set corner [lindex [split $scene _] 1]
    set files [glob -nocomplain $env(PATCH_PARASITICS)/${corner}_*.spef]
    if {[llength $files] != 1} {
        error "expected one ${corner}_*.spef in $env(PATCH_PARASITICS), found [llength $files]"
    }
    read_spef -corner $scene [lindex $files 0]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Start cells are locked, so that only new cells are legalized
proc legalize {} {
    global block start_status
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
}
legalize

# Each new register joins the nearest leaf of its clock's tree that has a
# sink to spare, from the place where it was legalized
foreach item $clock_pins {
    lassign $item name pin clock
    set inst [$block findInst $name]
    set point [center $inst]
    set net [nearest_leaf [dict get $leaves $clock] $point]
    if {$net eq ""} {
        error "every leaf of $clock is full for $name"
    }
    set reach [distance [driver_center $net] $point]
    if {$reach > $clock_reach} {
        error "$name lies $reach um from the nearest free leaf of $clock, over $clock_reach um"
    }
    [$inst findITerm $pin] connect $net
    lappend clock_report [format "%-48s %-40s %6.1f um" $name [$net getName] $reach]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# A net that the patch gives more loads than the fanout limit is split
# into groups of neighbouring loads, each behind a buffer at its middle.
# Only the patch's own nets and the loads it added are buffered, so the
# start's cells keep their sizes and connections.
set fanout_buffer sg13g2_buf_2
set buffers {}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc groups_of {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set points {}
    foreach iterm $loads {
        lappend points [list $iterm {*}[center [$iterm getInst]]]
    }
    set xs [lsort -real [lmap p $points {lindex $p 1}]]
    set ys [lsort -real [lmap p $points {lindex $p 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap p [lsort -real -index $axis $points] {lindex $p 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [groups_of [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [groups_of [lrange $sorted $half end] $size]]
}

proc buffer_group {net group} {
    global block db dbu fanout_buffer buffers
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $fanout_buffer] eco_fanout_$index]
    set out [odb::dbNet_create $block eco_fanout_net_$index]
    set x 0.0
    set y 0.0
    foreach iterm $group {
        lassign [center [$iterm getInst]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {int($x / [llength $group] * $dbu)}] [expr {int($y / [llength $group] * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
}

set patch_loads {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend patch_loads [[$iterm getNet] getName] $iterm
        }
    }
}
set split_report {}
dict for {name loads} $patch_loads {
    set net [$block findNet $name]
    set all [input_loads $net]
    if {[llength $all] <= $max_loads || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[string match eco_* $name]} {
        # a new net: all its loads in groups
        set groups [groups_of $all [expr {$max_loads - 1}]]
    } else {
        # a start net: only the added loads, behind one or more buffers
        set room [expr {$max_loads - ([llength $all] - [llength $loads])}]
        if {$room < 1} {
            error "start net $name is at its fanout limit before the patch adds [llength $loads] loads"
        }
        set groups [groups_of $loads $max_loads]
        if {[llength $groups] > $room} {
            error "start net $name has room for $room buffers, and its added loads need [llength $groups]"
        }
    }
    foreach group $groups {
        buffer_group $net $group
    }
    lappend split_report [format "%-48s %3d loads, %d buffers" $name [llength $all] [llength $groups]]
}
legalize
foreach inst $buffers {
    lappend new_cells $inst
}

# ----------------------------------------------------------------------
# Timing of the new logic
# ----------------------------------------------------------------------

# The new cells are sized and their nets buffered on wires estimated from
# the placement, with a margin, because the new link idle logic gathers
# all eight lanes over 1.6 mm. Start cells and the start nets that the
# patch leaves alone are untouchable, so only new logic changes.
set patch_setup_margin 0.5
set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set patch_nets_touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set patch_nets_touched [[$iterm getNet] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $patch_nets_touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set_dont_use $repair_dont_use
estimate_parasitics -placement
repair_timing -setup -setup_margin $patch_setup_margin
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
legalize

# Every cell that the start lacks is new, whichever step made it
set timing_cells {}
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name]} {
        lappend new_cells $inst
        if {![dict exists $new_names $name]} {
            lappend timing_cells $name
        }
    }
}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
check_placement -verbose -report_file_name $reports/placement.rpt

set placed_report {}
foreach cell $patch_cells {
    set name [lindex $cell 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend placed_report [format "%-56s removed by the timing repair" $name]
        continue
    }
    set at [center $inst]
    lappend placed_report [format "%-56s %-18s %8.1f %8.1f  %6.1f um from its aim" $name [[$inst getMaster] getName] \
        {*}$at [distance $at [dict get $position $name]]]
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Every net that touches a new cell or a rewired pin is routed again
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach item $patch_rewire {
    set net [[[$block findInst [lindex $item 0]] findITerm [lindex $item 1]] getNet]
    dict set touched [$net getName] $net
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}

# The router writes a congestion report only where there is overflow, so
# an old report goes first
file delete -force $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set report [open $reports/congestion.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $report
}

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

write_stage route
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/route/$design.spef
read_spef $build/route/$design.spef

set file [open $reports/added.txt w]
foreach inst $new_cells {
    puts $file [$inst getName]
}
close $file

set file [open $reports/patch.rpt w]
puts $file "cells added    [llength $new_cells]"
puts $file "cells removed  [llength $removed]"
puts $file "cells resized  [llength $resized]"
puts $file "fanout buffers [llength $buffers]"
puts $file "timing cells   [llength $timing_cells]"
puts $file "nets rerouted  $rerouted"
puts $file "overflow       $overflow tracks, incremental global route"
puts $file "\nRemoved cells"
foreach item $removed {
    puts $file [format "  %-56s %s" {*}$item]
}
puts $file "\nCloned drivers"
foreach line $clone_report {
    puts $file "  $line"
}
puts $file "\nNets split for fanout"
foreach line $split_report {
    puts $file "  $line"
}
puts $file "\nClock leaves of the new registers"
foreach line $clock_report {
    puts $file "  $line"
}
puts $file "\nNew cells"
foreach line $placed_report {
    puts $file "  $line"
}
close $file

report_scenes $reports
report_checks -path_delay max -group_path_count 5 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
