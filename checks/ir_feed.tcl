# ----------------------------------------------------------------------
# ir_feed.tcl    Static drop with the die's minimum strap feed
# ----------------------------------------------------------------------

source flow/settings.tcl

set layout  [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$build/final/$design.def"}]
set powers  [expr {[info exists env(CHECK_POWER)] ? $env(CHECK_POWER) : "build/signoff/$design/power/instances.tsv"}]
set reports [expr {[info exists env(CHECK_REPORTS)] ? $env(CHECK_REPORTS) : "$build/checks/ir_feed"}]
set feed    [expr {[info exists env(CHECK_FEED)] ? $env(CHECK_FEED) : "ends"}]
set limit   [expr {[info exists env(CHECK_LIMIT)] ? $env(CHECK_LIMIT) : 3.0}]
set supply  1.2
file mkdir $reports

set passed 0
set failed 0

proc result {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass: $text"
    } else {
        incr failed
        puts "FAIL: $text"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

if {$feed ni {ends length}} {
    result 0 "feed '$feed' is neither ends nor length"
    finish
}
if {![string is double -strict $limit] || $limit <= 0} {
    result 0 "limit '$limit' is not a positive percentage"
    finish
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Read from DEF so that the layers keep the technology LEF's resistances.
# The flow's database holds the set_layer_rc estimates instead, with
# Metal1 ten times and the cuts a tenth of the kit's values.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

puts [format "sheet resistance: Metal1 %.3f, Metal5 %.3f, TopMetal1 %.3f ohm/sq" \
    [[$tech findLayer Metal1] getResistance] [[$tech findLayer Metal5] getResistance] \
    [[$tech findLayer TopMetal1] getResistance]]

# ----------------------------------------------------------------------
# Cell powers
# ----------------------------------------------------------------------

# One row an instance, total power in the last column, names without
# escapes. The table must name exactly the layout's instances, so that a
# table left from another layout is refused.
if {![file readable $powers]} {
    result 0 "instance powers in $powers"
    finish
}
set table [open $powers]
gets $table
while {[gets $table line] >= 0} {
    set columns [split $line \t]
    set power([lindex $columns 0]) [lindex $columns end]
}
close $table

set matched 0
set unmatched {}
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists power($name)]} {
        lappend unmatched $name
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power($name)
    set total [expr {$total + $power($name)}]
    incr matched
}
set extra [expr {[array size power] - $matched}]
result [expr {[llength $unmatched] == 0 && $extra == 0 && $total > 0}] \
    [format "powers of %d instances from %s, total %.2f mW (%d instances without a row%s, %d rows without an instance)" \
        $matched $powers [expr {$total * 1e3}] [llength $unmatched] \
        [expr {[llength $unmatched] > 0 ? ", first [lindex $unmatched 0]" : ""}] $extra]
if {$failed > 0} {
    finish
}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# A square source as wide as the strap, at each end of every TopMetal1
# pin (ends), or one every row along its whole length (length). A source
# that misses every strap still feeds the nearest node without a warning,
# so the points are taken from the pins themselves.
proc write_sources {net volts file} {
    global dbu feed row_height
    set straps 0
    set sources 0
    set out [open $file w]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                incr straps
                set width  [expr {double([$box xMax] - [$box xMin]) / $dbu}]
                set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set bottom [expr {double([$box yMin]) / $dbu + $width / 2}]
                set top    [expr {double([$box yMax]) / $dbu - $width / 2}]
                if {$feed eq "ends"} {
                    set places [list $bottom $top]
                } else {
                    set places {}
                    for {set y $bottom} {$y < $top} {set y [expr {$y + $row_height}]} {
                        lappend places $y
                    }
                    lappend places $top
                }
                foreach y $places {
                    puts $out [format "%.3f, %.3f, %.3f, %g" $x $y $width $volts]
                    incr sources
                }
            }
        }
    }
    close $out
    return [list $straps $sources]
}

# ----------------------------------------------------------------------
# Drop of each net
# ----------------------------------------------------------------------

foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        set_pdnsim_net_voltage -net $name -voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
    }
}

foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        result 0 "net $name in $layout"
        continue
    }
    set volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]

    set sources $reports/$name.sources.csv
    lassign [write_sources $net $volts $sources] straps count
    result [expr {$straps > 0}] "$name fed at $count points on $straps TopMetal1 straps ($feed)"
    if {$straps == 0} {
        continue
    }

    set voltages $reports/$name.voltage.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $name -vsrc $sources -voltage_file $voltages} message]} {
        result 0 "analysis of $name: $message"
        continue
    }
    if {![file readable $voltages]} {
        result 0 "analysis of $name wrote no voltages"
        continue
    }

    # Worst cell supply pin, the lowest voltage on the supply net and the
    # highest on ground
    set file [open $voltages]
    gets $file
    set pins 0
    set worst -1.0
    while {[gets $file line] >= 0} {
        lassign [lrange [split $line ,] end-2 end] x y v
        set drop [expr {$volts > 0 ? $volts - $v : $v}]
        incr pins
        if {$drop > $worst} {
            set worst $drop
            set place [format "(%.1f, %.1f)" $x $y]
        }
    }
    close $file
    if {$pins == 0} {
        result 0 "analysis of $name gave no pin voltages"
        continue
    }
    set percent [expr {100.0 * $worst / $supply}]
    result [expr {$percent <= $limit}] [format "%s worst drop %.2f mV (%.3f %%) at %s um over %d pins, limit %g %%" \
        $name [expr {$worst * 1e3}] $percent $place $pins $limit]
}

finish
