# ----------------------------------------------------------------------
# stage_slacks.tcl    Endpoint slacks of one stage's database
# ----------------------------------------------------------------------

source flow/settings.tcl

set stage      [expr {[info exists env(CHECK_STAGE)] ? $env(CHECK_STAGE) : "cts"}]
set reports    [expr {[info exists env(CHECK_REPORTS)] ? $env(CHECK_REPORTS) : "$build/checks/slacks_$stage"}]
set layout     [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : ""}]
set parasitics [expr {[info exists env(CHECK_PARASITICS)] ? $env(CHECK_PARASITICS) : ""}]

if {$stage ni {place cts route eco}} {
    puts "FAIL: stage $stage is none of place, cts, route and eco"
    exit 1
}

# ----------------------------------------------------------------------
# Every scene, each in a session of its own
# ----------------------------------------------------------------------

# Pin properties hold the worst over all scenes of a session, and the
# read path's clock arrivals below are read as properties, so each scene
# is loaded alone and this script runs itself once per scene.
if {![info exists env(CHECK_SCENE)]} {
    set failed 0
    foreach scene {func_slow shift_slow func_fast shift_fast} {
        set env(CHECK_SCENE) $scene
        catch {exec [info nameofexecutable] -threads 4 -no_init -exit [info script] 2>@1} output
        puts $output
        if {![regexp -line {^table \S+ \d+ endpoints$} $output]} {
            puts "FAIL $scene: no table written"
            incr failed
        }
    }
    puts "\n$stage of $build, tables in $reports/timing"
    puts [expr {$failed ? "stage slacks: FAIL ($failed scenes)" : "stage slacks: done"}]
    exit [expr {$failed > 0}]
}

set scene $env(CHECK_SCENE)
lassign [split $scene _] mode corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

# Corner folders are named as sign-off names them, after the cell library
if {![regexp "_(${corner}_\[0-9a-zA-Z\]+_\[0-9a-zA-Z\]+)\\.lib\$" [lindex $libs 0] -> corner_name]} {
    puts "FAIL $scene: no corner name in [lindex $libs 0]"
    exit 1
}

# ----------------------------------------------------------------------
# Layout and timing
# ----------------------------------------------------------------------

if {$layout eq ""} {
    read_db $build/$stage/$design.odb
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $layout
}
foreach lib $libs {
    read_liberty $lib
}

# Placement is timed on ideal clocks, every later stage on its trees
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc [expr {$mode eq "func" ? $sdc : $shift_sdc}]
source $platform/setRC.tcl

# The route and ECO stages extract one set of wires for both corners. A
# folder of sign-off extractions gives each corner its own.
if {$stage in {route eco} && $parasitics ne ""} {
    set spef $parasitics/$corner_name.spef
} elseif {$stage in {route eco}} {
    set spef $build/$stage/$design.spef
} else {
    set spef ""
}
if {$spef ne "" && ![file exists $spef]} {
    puts "FAIL $scene: no extracted wires in $spef"
    exit 1
}
if {$spef eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $spef
}

set tables $reports/timing/$mode/$corner_name
file mkdir $tables

# ----------------------------------------------------------------------
# Endpoint table
# ----------------------------------------------------------------------

# Rows as sign-off writes them: delay, check, port flag, slack in ns, end
# and start
set file [open $tables/sta.tsv w]
puts $file "stage\t$stage\t$build\t$scene"
puts $file "wires\t[expr {$spef eq "" ? "placement estimate" : $spef}]"
set count 0
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [$end pin]
        puts $file [format "slack\t%s\t%s\t%d\t%.6f\t%s\t%s" $delay [$end check_role] \
            [$pin is_top_level_port] [get_property $end slack] [get_full_name $pin] \
            [get_full_name [$end startpoint]]]
        incr count
    }
}
close $file
if {$count == 0} {
    puts "FAIL $scene: no endpoint timed"
    exit 1
}

# ----------------------------------------------------------------------
# SRAM read path
# ----------------------------------------------------------------------

# The worst B_DOUT path of each SRAM at the slow corner in the functional
# mode, with the clock-to-output as the Liberty table gives it at the pin's
# slew and load, before the derate
proc report_value {text pattern} {
    if {![regexp -line $pattern $text -> value]} {
        error "no match of {$pattern} in the path report"
    }
    return $value
}

proc register_band {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match *lgcp* [get_property $cell ref_name]]} {
            continue
        }
        set macro [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin] $macro]
    }
    return [lsort -real -index 0 $arrivals]
}

if {$scene eq "func_slow"} {
    set block [ord::get_db_block]
    set propagated $::clock_tree_built
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [$inst getName]
        }
    }

    # Sinks of lnk_clk on the late side, clock gates aside, as the clock
    # tree check counts skew
    if {$propagated} {
        set sinks [register_band lnk_clk]
        set registers [lsearch -all -inline -index 2 $sinks 0]
        set last [lindex $registers end 0]
    }

    set lines {}
    lappend lines [format "%-8s %7s %6s %7s %7s %6s %6s %7s %7s %6s %6s %6s %6s %7s" \
        slice B_CLK slew capture late lead load table path derate setup uncert crpr slack]
    foreach sram $srams {
        set key [regexp -inline $sram_key_pattern $sram]
        set outputs [get_pins $sram/B_DOUT*]
        set report $tables/sram_read_$key.rpt
        report_checks -path_delay max -through $outputs -format full_clock_expanded \
            -fields {slew capacitance} -digits 3 > $report
        set text [read [open $report]]
        set end [lindex [find_timing_paths -path_delay max -through $outputs] 0]
        set capture [get_full_name [$end pin]]

        set output_re {^\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+ ([\^v]) \S+/B_DOUT\[(\d+)\] }
        if {![regexp -line $output_re $text -> load path_delay edge bit]} {
            error "no B_DOUT line in $report"
        }
        set uncertainty [report_value $text {^\s+(-?[0-9.]+)\s+[0-9.]+\s+clock uncertainty}]

        sta::with_output_to_variable dcalc {
            report_dcalc -from [get_pins $sram/B_CLK] -to [get_pins $sram/B_DOUT\[$bit\]] -max -digits 4
        }
        set arc_start [string first "B_CLK ^ -> B_DOUT\[$bit\] $edge\n" $dcalc]
        if {$arc_start < 0 || ![regexp -start $arc_start -line {^Delay = ([0-9.]+)$} $dcalc -> table_delay]} {
            error "no table delay for $sram B_CLK to B_DOUT\[$bit\]"
        }

        # Ideal clocks have no arrival or slew at a pin
        set clock_columns [lrepeat 5 -]
        if {$propagated} {
            set read_pin     [get_pins $sram/B_CLK]
            set read_late    [get_property $read_pin arrival_max_rise]
            set capture_pin  [get_pins -of_objects [get_cells -of_objects [$end pin]] -filter "lib_pin_name == CLK"]
            set capture_late [get_property $capture_pin arrival_max_rise]
            set clock_columns [list [format %.3f $read_late] [format %.3f [get_property $read_pin slew_max_rise]] \
                [format %.3f [expr {[$end target_clk_delay] * 1e9}]] [format %.3f $capture_late] \
                [format %.3f [expr {$capture_late - $read_late}]]]
        }
        lappend lines [format "%-8s %7s %6s %7s %7s %6s %6.4f %7.4f %7.3f %6.3f %6.3f %6.3f %6.3f %7.3f" \
            $key {*}$clock_columns $load $table_delay $path_delay [expr {$path_delay / $table_delay}] \
            [expr {[$end margin] * 1e9}] [expr {-$uncertainty}] [expr {[$end check_crpr] * 1e9}] \
            [get_property $end slack]]
        lappend lines [format "         worst %s to %s, B_DOUT\[%s\] %s" $sram $capture $bit $edge]
        if {!$propagated} {
            continue
        }

        # Spread of the slice's capture registers and their trail behind
        # the read clock
        set captured {}
        foreach register $registers {
            set name [lindex $register 1]
            if {[regexp $capture_pattern $name] && [regexp -inline $sram_key_pattern $name] eq $key} {
                lappend captured $register
            }
        }
        if {[llength $captured] == 0} {
            error "no capture register of $key matches $capture_pattern"
        }
        set earliest [lindex $captured 0 0]
        set latest [lindex $captured end 0]
        lappend lines [format "         %d capture registers at %.3f to %.3f ns, %.3f to %.3f after B_CLK, B_CLK %.3f before the latest register" \
            [llength $captured] $earliest $latest [expr {$earliest - $read_late}] \
            [expr {$latest - $read_late}] [expr {$last - $read_late}]]
    }
    if {$propagated} {
        lappend lines ""
        lappend lines [format "lnk_clk registers %.3f to %.3f ns (%d), with the read clocks %.3f to %.3f ns, skew %.3f ns" \
            [lindex $registers 0 0] $last [llength $registers] [lindex $sinks 0 0] [lindex $sinks end 0] \
            [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]
        lappend lines "earliest [lindex $sinks 0 1], latest [lindex $sinks end 1]"
    }
    lassign [dict get $sram_clock_lead lnk_clk] reference least most
    lappend lines [format "designed: read clocks %.2f to %.2f ns before the %s register at the tree stage, %.3f on the routed wires, capture lead %.2f ns, skew limit %.1f ns" \
        $least $most $reference $sram_read_lead $capture_lead $clock_skew_limit]
    set summary [open $tables/sram_read.rpt w]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]
}

puts "table $tables/sta.tsv $count endpoints"
