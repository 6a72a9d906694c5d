# ----------------------------------------------------------------------
# place.tcl    Placement, scan chains and repair
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage pdn

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/place
file mkdir $reports
set failures {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every query of the constraints must find something; one that finds
# nothing would silently drop its exception.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [plain_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query {}
    rename ::plain_$query ::$query
}
foreach line $unmatched {
    puts "constraint matches nothing: $line"
}
if {[llength $unmatched] > 0} {
    lappend failures "[llength $unmatched] constraint queries match nothing"
}

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set_dont_use $repair_dont_use

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Cells that repair adds belong to no region, and the placer keeps them
# out of every region. A cell whose loads all lie in one region joins it,
# and so does one that drives only ports from a region. An SRAM pin
# counts for the region that it faces, so that the ties of the SRAMs'
# spare inputs stay in the channels.
proc pin_region {iterm} {
    global block sram_halo dbu
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        set region [$inst getRegion]
        return [expr {$region eq "NULL" ? "" : $region}]
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {round(2 * $sram_halo * $dbu)}]
    foreach region [$block getRegions] {
        foreach area [$region getBoundaries] {
            if {$x >= [$area xMin] - $reach && $x <= [$area xMax] + $reach
                    && $y >= [$area yMin] - $reach && $y <= [$area yMax] + $reach} {
                return $region
            }
        }
    }
    return ""
}

proc common_region {iterms} {
    set region ""
    foreach iterm $iterms {
        set home [pin_region $iterm]
        if {$home eq ""} {
            return ""
        }
        if {$region eq ""} {
            set region $home
        } elseif {[$home getName] ne [$region getName]} {
            return ""
        }
    }
    return $region
}

proc join_regions {} {
    global block
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$inst getRegion] ne "NULL" || [$master getType] ne "CORE" || [$inst isFixed]} {
                continue
            }
            set loads {}
            set sources {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} {
                        continue
                    }
                    if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                        lappend loads $other
                    } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
                        lappend sources $other
                    }
                }
            }
            set region [common_region [expr {[llength $loads] > 0 ? $loads : $sources}]]
            if {$region ne ""} {
                $region addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    puts "join_regions: $joined cells joined a region"
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# A synchronizer's first stage drives its second directly. Timing-driven
# placement buffered one such net at 140 MHz, which breaks the chain order
# below and lengthens the settling path, so these nets are held through
# global placement.
proc is_first_stage {inst} {
    global first_stage_pattern
    return [regexp $first_stage_pattern [$inst getName]]
}

set settling_nets {}
foreach inst [$block getInsts] {
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL" && [is_first_stage $inst]} {
        lappend settling_nets [$q getNet]
    }
}
foreach net $settling_nets {
    $net setDoNotTouch 1
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

foreach net $settling_nets {
    $net setDoNotTouch 0
}
puts "settling nets held through global placement: [llength $settling_nets]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare flops stay off the chains, with their inputs tied
proc is_scan_flop {inst} {
    return [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Functional clock domain of each scan flop
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clocks {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
        lappend clocks [get_name $clock]
    }
    if {[llength $clocks] != 1} {
        lappend failures "scan flop [$inst getName] has clocks {$clocks}"
        continue
    }
    dict lappend domains [lindex $clocks 0] $inst
    set domain_of([$inst getName]) [lindex $clocks 0]
}

# A synchronizer's first stage goes right before the flop that it feeds,
# so that its output never reaches another flop or a scan output

set leading {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || ![is_first_stage $inst]} {
        continue
    }
    set followers {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
            lappend followers [$iterm getInst]
        }
    }
    if {[llength $followers] != 1} {
        lappend failures "first stage [$inst getName] feeds [llength $followers] flops"
        continue
    }
    dict set leading [[lindex $followers 0] getName] $inst
}

# Chains of equal length. Each domain is ordered in bands by y of one
# chain's length, with a serpentine over 30 um strips in each band, and the
# domains follow one another, largest first, so that a chain can run on from
# the end of one domain into the next. In shift every domain runs on
# scan_clk, and the seams get their hold repair in the shift scene.
set total 0
set sizes {}
dict for {clock flops} $domains {
    incr total [llength $flops]
    lappend sizes [list $clock [llength $flops]]
}
set per_chain [expr {int(ceil($total / double($scan_chains)))}]
set strip [expr {30 * $dbu}]

set sequence {}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
    set clock [lindex $entry 0]
    set units {}
    foreach inst [dict get $domains $clock] {
        if {[dict exists $leading [$inst getName]] || ![is_first_stage $inst]} {
            lappend units [list {*}[location $inst] $inst]
        }
    }
    set units [lsort -integer -index 1 $units]
    set bands [expr {int(ceil([llength $units] / double($per_chain)))}]
    for {set c 0} {$c < $bands} {incr c} {
        set band [lrange $units [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
        set keyed {}
        foreach unit $band {
            lassign $unit x y inst
            set row [expr {$y / $strip}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set inst [lindex $unit 2]
            if {[dict exists $leading [$inst getName]]} {
                lappend sequence [list [dict get $leading [$inst getName]] $inst]
            } else {
                lappend sequence [list $inst]
            }
        }
    }
}

# Cut into chains, never between a first stage and the flop that it feeds
set chains {{}}
foreach unit $sequence {
    set current [lindex $chains end]
    if {[llength $current] + [llength $unit] > $per_chain && [llength $chains] < $scan_chains} {
        lappend chains {}
        set current {}
    }
    lset chains end [concat $current $unit]
}
if {[llength $chains] != $scan_chains} {
    lappend failures "[llength $chains] chains cut for $scan_chains"
}

# Where a chain runs on into another domain, the link passes an AND with
# scan_mode, so that in functional mode, where the scan input is never
# selected, no path joins the two clocks
set db [ord::get_db]
set scan_mode_net [$block findNet scan_mode]
set seams 0
set chain_index 0
set chain_report {}
foreach order $chains {
    set clocks {}
    foreach inst $order {
        if {$domain_of([$inst getName]) ni $clocks} {
            lappend clocks $domain_of([$inst getName])
        }
    }

    set port [$block findBTerm "scan_in\[$chain_index\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain_index\]"
    }
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_in_$chain_index"]
        $port connect $previous
    }
    set domain ""
    foreach inst $order {
        if {$domain ne "" && $domain_of([$inst getName]) ne $domain} {
            set seam [odb::dbInst_create $block [$db findMaster $scan_seam_cell] "scan_seam_$seams"]
            $seam setLocation {*}[$inst getLocation]
            $seam setPlacementStatus PLACED
            [$seam findITerm A] connect $previous
            [$seam findITerm B] connect $scan_mode_net
            set previous [odb::dbNet_create $block "scan_seam_${seams}_out"]
            [$seam findITerm X] connect $previous
            incr seams
        }
        set domain $domain_of([$inst getName])
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The scan output leaves its tie-off for the chain's last flop
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$driver getMaster] getType] eq "CORE"} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old_net
    }
    $port connect $previous

    lappend chain_report [format "chain %d  %-18s %5d flops  %s .. %s" $chain_index [join $clocks +] \
        [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain_index
}

# Tie cells left with nothing to drive
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

set chain_file [open $reports/scan_chains.rpt w]
puts $chain_file [join $chain_report \n]
close $chain_file
puts [join $chain_report \n]

foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        lappend failures "scan flop [$inst getName] is on no chain"
    }
}

# ----------------------------------------------------------------------
# Reset release trees
# ----------------------------------------------------------------------

# Each reset net that fans out past the limit gets its tree here: the loads
# are halved along the longer side into groups of at most the fanout, a
# buffer goes to each group's centre, and the same is done above until the
# driver is within the limit. Its depth and wires are then known before
# repair, which sees no reason to grow one against coupling.
proc split_groups {items groups} {
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set first [expr {$groups / 2}]
    set cut [expr {round([llength $items] * double($first) / $groups)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [split_groups [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# The timing-driven placer has already buffered some of these nets. Its
# buffers are taken out, down to the reset pins, before the tree is built.
proc is_repeater {inst} {
    return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                  && ![string match spare_* [$inst getName]] && ![string match reset_tree_* [$inst getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc root_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The first driver above a net that is neither a buffer nor an inverter
proc source_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Loads below a net through buffers, and the buffers passed
proc leaves_of {net} {
    set leaves {}
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
            lassign [leaves_of [$output getNet]] below passed
            lappend repeaters $inst {*}$passed
            lappend leaves {*}$below
        } else {
            lappend leaves $iterm
        }
    }
    return [list $leaves $repeaters]
}

set reset_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set source [source_of [$iterm getNet]]
    if {$source eq "" || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
        continue
    }
    set root [root_of [$iterm getNet]]
    if {[$root getName] ni $reset_nets} {
        lappend reset_nets [$root getName]
    }
}

set unbuffered 0
foreach net_name $reset_nets {
    set root [$block findNet $net_name]
    lassign [leaves_of $root] leaves repeaters
    if {[llength $repeaters] == 0} {
        continue
    }
    foreach iterm $leaves {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $repeaters {
        set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        set net [$output getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr unbuffered
    }
}
puts "reset trees: [llength $reset_nets] reset nets, $unbuffered placement buffers taken out"

# Each tree starts with a strong buffer beside its driver, and the nets of
# a tree into a unit's registers are held from repair (dont_touch, nets and
# buffers), which would otherwise string buffers along them against
# coupling and take the recovery margin. A net that spans more than the
# hold span, and the feed from a synchronizer to its release copies, stay
# free: repair buffers those long wires against coupling that could
# release or reset a whole unit.
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^reset_(tree|root)_} [$inst getName]]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    lappend nets {*}[tree_nets [$other getNet]]
                }
            }
        }
    }
    return $nets
}

# Half perimeter of the box around a net's pins
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set tree_report {}
set tree_index 0
foreach net_name $reset_nets {
    set net [$block findNet $net_name]
    set first_loads [expr {[llength [$net getITerms]] - 1}]
    set held 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *release_copy* [[$iterm getInst] getName]]} {
            set held 1
        }
    }
    set level 0
    set added 0
    while {1} {
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                    [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            }
        }
        if {[llength $items] <= $reset_fanout} {
            break
        }
        incr level
        set groups [expr {int(ceil([llength $items] / double($reset_fanout)))}]
        foreach group [split_groups $items $groups] {
            set x 0.0
            set y 0.0
            foreach item $group {
                set x [expr {$x + [lindex $item 0]}]
                set y [expr {$y + [lindex $item 1]}]
            }
            set centre [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
            insert_buffer -buffer_cell $reset_buffer -load_pins [lmap item $group {lindex $item 2}] \
                -location $centre -buffer_name reset_tree_${tree_index}_$added -net_name reset_tree_${tree_index}_$added
            incr added
        }
    }
    # root buffer beside the driver, then the whole tree held
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    lassign [location [[driver_of $net] getInst]] x y
    insert_buffer -buffer_cell $reset_root_buffer -load_pins $loads -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name reset_root_$tree_index -net_name reset_root_$tree_index
    incr level
    incr added
    if {$held} {
        foreach tree_net [tree_nets $net] {
            if {[net_span $tree_net] > $reset_hold_span * $dbu} {
                continue
            }
            set_dont_touch [get_nets [$tree_net getName]]
            set driver [[driver_of $tree_net] getInst]
            if {[regexp {^reset_(tree|root)_} [$driver getName]]} {
                set_dont_touch [get_cells [$driver getName]]
            }
        }
    }
    lappend tree_report [format "%-14s %4d loads  %d levels  %3d buffers  %s" $net_name $first_loads $level $added \
        [expr {$held ? "held" : "free"}]]
    incr tree_index
}
set tree_file [open $reports/reset_trees.rpt w]
puts $tree_file [join $tree_report \n]
close $tree_file
puts [join $tree_report \n]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The test inputs are held by case analysis here, and ports and nets
# under it get no buffers, yet scan_en fans out to every flop.  The
# constants are lifted while ports and trees are buffered.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_ports

join_regions
detailed_placement

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

proc is_logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]]}]
}

# Sites from the legalized logic, port and repair buffers included, so
# that the clusters sit among the cells that a fix would change. A second
# legalization then moves only the spares and their neighbours.
set cell_file [open $reports/spare_cells.txt w]
set logic_cells {}
foreach inst [$block getInsts] {
    if {[is_logic_cell $inst]} {
        lassign [location $inst] x y
        puts $cell_file [format "%.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        lappend logic_cells [list $x $y $inst]
    }
}
close $cell_file

# The gaps between the SRAM pairs are left to the trees and repairs, whose
# buffers come later, so points along each gap's middle join the cover,
# though no spare can stand there
set point_file [open $reports/spare_points.txt w]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set gap_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set gap_x [expr {[$box xMin] / double($dbu)}]} {$gap_x <= [$box xMax] / double($dbu)} \
            {set gap_x [expr {$gap_x + 20.0}]} {
        puts $point_file [format "%.2f %.2f" $gap_x $gap_y]
    }
}

# The tree stage's repair moves port buffers along the path to their
# register (one by 117 um in a trial of release 2.2), so points along
# each such path join the cover too
foreach inst [$block getInsts] {
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        continue
    }
    lassign [location $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set far [$other getInst]
            if {$far eq $inst} {
                continue
            }
            lassign [location $far] far_x far_y
            set length [expr {hypot($far_x - $x, $far_y - $y) / $dbu}]
            set count [expr {int($length / 20.0)}]
            for {set n 1} {$n <= $count} {incr n} {
                set share [expr {$n / double($count + 1)}]
                puts $point_file [format "%.2f %.2f" [expr {($x + ($far_x - $x) * $share) / double($dbu)}] \
                    [expr {($y + ($far_y - $y) * $share) / double($dbu)}]]
            }
        }
    }
}
close $point_file
puts [exec python3 flow/spare_sites.py --cells $reports/spare_cells.txt --points $reports/spare_points.txt \
    --radius $spare_radius \
    --out $reports/spare_sites.txt]

# Root clock net of each domain, after its clock mux
set clock_roots {}
foreach mux [get_cells u_*_clock_mux.u_cell] {
    set clocks [get_property [get_pins [get_full_name $mux]/X] clocks]
    set net [[[$block findInst [get_full_name $mux]] findITerm X] getNet]
    dict set clock_roots [get_name $clocks] $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[location $inst] $inst]
    }
}

# The cluster joins the region that holds its site, or else that of the
# cell nearest it, or the legalizer moves it out of the region. Port
# buffers at the edge belong to no region, so the test allows 10 um.
proc site_region {x y} {
    global block dbu logic_cells
    set reach [expr {round(10.0 * $dbu)}]
    foreach region [$block getRegions] {
        foreach area [$region getBoundaries] {
            if {$x >= [$area xMin] - $reach && $x <= [$area xMax] + $reach
                    && $y >= [$area yMin] - $reach && $y <= [$area yMax] + $reach} {
                return $region
            }
        }
    }
    set nearest ""
    foreach cell $logic_cells {
        lassign $cell cell_x cell_y inst
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    set region [$nearest getRegion]
    return [expr {$region eq "NULL" ? "" : $region}]
}

# Cells of the given kinds at one site, inputs tied low in groups of at
# most the tie's fanout, the pins named for it tied high by a cell of the
# same cluster; a flop's clock pin on the domain's root net
proc add_cluster {x y domain kinds} {
    global block db spare_kinds spare_tie spare_tie_fanout clock_roots cluster spare_report dbu
    global spare_tie_high spare_tie_high_pins
    set home [site_region $x $y]
    set tie_net ""
    set tie_loads $spare_tie_fanout
    set ties 0
    set high_net ""
    set high_loads $spare_tie_fanout
    foreach kind $kinds {
        set master_name [dict get $spare_kinds $kind]
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${cluster}_${kind}_0"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$home ne ""} {
            $home addInst $inst
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                $iterm connect [dict get $clock_roots $domain]
                continue
            }
            if {[$mterm getName] in $spare_tie_high_pins} {
                if {$high_loads == $spare_tie_fanout} {
                    set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] "spare_${cluster}_tie_$ties"]
                    $high setLocation $x $y
                    $high setPlacementStatus PLACED
                    if {$home ne ""} {
                        $home addInst $high
                    }
                    set high_net [odb::dbNet_create $block "spare_${cluster}_tie_${ties}_high"]
                    [$high findITerm L_HI] connect $high_net
                    set_dont_touch [get_cells [$high getName]]
                    incr ties
                    set high_loads 0
                }
                $iterm connect $high_net
                incr high_loads
                continue
            }
            if {$tie_loads == $spare_tie_fanout} {
                set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${cluster}_tie_$ties"]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                if {$home ne ""} {
                    $home addInst $tie
                }
                set tie_net [odb::dbNet_create $block "spare_${cluster}_tie_${ties}_low"]
                [$tie findITerm L_LO] connect $tie_net
                set_dont_touch [get_cells [$tie getName]]
                incr ties
                set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
        }
        if {$kind ne "flop"} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    lappend spare_report [format "cluster %2d  %8.1f %8.1f  %-8s %d ties  %s" $cluster \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $domain $ties [join $kinds]]
    incr cluster
}

set db [ord::get_db]
set site_file [open $reports/spare_sites.txt]
set sites [split [string trim [read $site_file]] \n]
close $site_file
set spare_report {}
set cluster 0
set all_kinds [dict keys $spare_kinds]
set placed_spares {}
foreach site $sites {
    lassign $site site_x site_y
    set x [expr {round($site_x * $dbu)}]
    set y [expr {round($site_y * $dbu)}]

    # The flop takes the ungated root of the nearest register's domain, so
    # that the tree is built with it and a fix leaves the tree alone
    set nearest ""
    foreach flop $flops {
        lassign $flop flop_x flop_y inst
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    set domain [get_name [get_property [get_pins [$nearest getName]/CLK] clocks]]
    add_cluster $x $y $domain $all_kinds
    lappend placed_spares [list $x $y $domain [llength $all_kinds]]
}
set cover_clusters $cluster

# Each unit then gets, within the site radius of its median cell, at least
# the gates and flops of a small fix, the flops on the unit's own clock:
# a whole cluster while gates are short, then lone flops.
set radius [expr {round($spare_radius * $dbu)}]
foreach {unit pattern domain} $spare_units {
    set xs {}
    set ys {}
    foreach cell $logic_cells {
        lassign $cell cell_x cell_y inst
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend xs $cell_x
            lappend ys $cell_y
        }
    }
    if {[llength $xs] == 0} {
        lappend failures "spare unit $unit matches no cell"
        continue
    }
    set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

    # the unit's cell nearest its median, as the site of what is added
    set site ""
    foreach cell $logic_cells {
        lassign $cell cell_x cell_y inst
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set distance [expr {abs($cell_x - $median_x) + abs($cell_y - $median_y)}]
        if {$site eq "" || $distance < $site_distance} {
            set site [list $cell_x $cell_y]
            set site_distance $distance
        }
    }
    lassign $site site_x site_y

    while {1} {
        set gates 0
        set own_flops 0
        foreach spare $placed_spares {
            lassign $spare x y flop_domain count
            if {abs($x - $median_x) + abs($y - $median_y) > $radius} {
                continue
            }
            if {$count > 1} {
                incr gates [expr {$count - 1}]
            }
            if {$flop_domain eq $domain} {
                incr own_flops
            }
        }
        if {$gates < $spare_unit_gates} {
            add_cluster $site_x $site_y $domain $all_kinds
            lappend placed_spares [list $site_x $site_y $domain [llength $all_kinds]]
        } elseif {$own_flops < $spare_unit_flops} {
            add_cluster $site_x $site_y $domain {flop}
            lappend placed_spares [list $site_x $site_y $domain 1]
        } else {
            lappend spare_report [format "unit %-14s %3d gates  %d %s flops within %.0f um of (%.1f, %.1f)" \
                $unit $gates $own_flops $domain $spare_radius [expr {$median_x / double($dbu)}] \
                [expr {$median_y / double($dbu)}]]
            break
        }
    }
}
set spare_file [open $reports/spare_cells.rpt w]
puts $spare_file [join $spare_report \n]
close $spare_file
puts "spare cells: $cover_clusters clusters of [llength $all_kinds] kinds for the cover, [expr {$cluster - $cover_clusters}] added for the units"


detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt

# The regions have placed the units. The clock trees and later repairs
# place their buffers by their loads, which a region would keep out.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

estimate_parasitics -placement

set setup_check [sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}]
set check_file [open $reports/check_setup.rpt w]
puts $check_file $text
close $check_file
if {[regexp -nocase {unconstrained|unclocked|no clock} $text]} {
    lappend failures "check_setup: [string trim [lindex [split $text \n] 0]]"
}

# Macros inside the core, on the manufacturing grid, fixed and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supply pins
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
        set keepout_area [expr {$keepout_area + $dx * double($dy) / $dbu / $dbu}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]

set figures [open $reports/figures.rpt w]
puts $figures [format "placed cells        %d" $cells]
puts $figures [format "cell area           %.0f um2" $cell_area]
puts $figures [format "macro area          %.0f um2" $macro_area]
puts $figures [format "core area           %.0f um2 (keep-out %.0f um2)" $core_area $keepout_area]
puts $figures [format "utilization         %.1f %%" $utilization]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set text [sta::with_output_to_variable lines {
        report_checks -path_delay max -path_group $name -format end \
            -group_path_count 100000 -endpoint_path_count 1
    }]
    set worst ""
    set total 0.0
    foreach line [split $lines \n] {
        if {[regexp {(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)(\s+\(\w+\))?\s*$} $line -> required arrival slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    puts $figures [format "%-10s WNS %8s ns  TNS %10.3f ns" $name [expr {$worst eq "" ? "-" : $worst}] $total]
}
close $figures
puts [read [open $reports/figures.rpt]]

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_tns > $reports/tns.rpt
report_wns > $reports/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

write_stage place

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
