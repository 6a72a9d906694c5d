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

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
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
proc is_first_stage {inst} {
    global first_stage_pattern
    return [regexp $first_stage_pattern [$inst getName]]
}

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

# Chains shared out to the domains by flop count, one at least
set shares {}
dict for {clock flops} $domains {
    dict set shares $clock 1
}
set given [dict size $shares]
if {$given > $scan_chains} {
    lappend failures "$given clock domains for $scan_chains chains"
}
while {$given < $scan_chains} {
    set best ""
    dict for {clock flops} $domains {
        set load [expr {[llength $flops] / double([dict get $shares $clock])}]
        if {$best eq "" || $load > $best_load} {
            set best $clock
            set best_load $load
        }
    }
    dict incr shares $best
    incr given
}

# Within a domain: bands by y, one a chain, and a serpentine over 30 um strips
set strip [expr {30 * $dbu}]
set chain_index 0
set chain_report {}
dict for {clock flops} $domains {
    set units {}
    foreach inst $flops {
        if {[dict exists $leading [$inst getName]] || ![is_first_stage $inst]} {
            lappend units [list {*}[location $inst] $inst]
        }
    }
    set units [lsort -integer -index 1 $units]
    set count [dict get $shares $clock]
    set per_chain [expr {int(ceil([llength $units] / double($count)))}]
    for {set c 0} {$c < $count} {incr c} {
        set band [lrange $units [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
        set keyed {}
        foreach unit $band {
            lassign $unit x y inst
            set row [expr {$y / $strip}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set order {}
        foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set inst [lindex $unit 2]
            if {[dict exists $leading [$inst getName]]} {
                lappend order [dict get $leading [$inst getName]]
            }
            lappend order $inst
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
        foreach inst $order {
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

        lappend chain_report [format "chain %d  %-10s %5d flops  %s .. %s" $chain_index $clock \
            [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr chain_index
    }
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
