# ----------------------------------------------------------------------
# regions.tcl    Units of the flat netlist as placement regions
# ----------------------------------------------------------------------

# A unit is its named cells plus the logic that feeds only them. The
# netlist is flat, so the logic is found by walking back from the named
# cells: a gate joins once every load of every output is in the unit.
# A cell that an earlier region took stays there.
proc unit_cells {patterns} {
    global block
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members $inst 1
                break
            }
        }
    }
    set frontier [dict keys $members]
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} {
                        continue
                    }
                    set driver [$source getInst]
                    set master [$driver getMaster]
                    if {[dict exists $members $driver] || [$master isSequential] || [$master isBlock]
                            || [$driver getRegion] ne "NULL"} {
                        continue
                    }
                    set owned 1
                    foreach output [$driver getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                            continue
                        }
                        if {[llength [[$output getNet] getBTerms]] > 0} {
                            set owned 0
                        }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                                set owned 0
                            }
                        }
                    }
                    if {$owned} {
                        dict set members $driver 1
                        lappend next $driver
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $members]
}

proc make_region {name boxes patterns} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    set room 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
            [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
        set room [expr {$room + ($ux - $lx) * ($uy - $ly)}]
    }
    set cells [unit_cells $patterns]
    set area 0.0
    foreach inst $cells {
        $region addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    puts [format "region %-6s %5d cells  %8.0f um2 in %8.0f um2  %4.1f %%" \
        $name [llength $cells] $area $room [expr {100.0 * $area / $room}]]
}
