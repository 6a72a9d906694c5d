# ----------------------------------------------------------------------
# reset_timing.tcl    Recovery and removal of every reset tree
# ----------------------------------------------------------------------

source flow/settings.tcl

set layout  [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$build/final/$design.def"}]
set spef    [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : "$build/eco/$design.spef"}]
set reports [expr {[info exists env(CHECK_REPORTS)] ? $env(CHECK_REPORTS) : "$build/checks/reset"}]
file mkdir $reports

# ----------------------------------------------------------------------
# Every scene, each in a session of its own
# ----------------------------------------------------------------------

# The functional mode only: in shift mode scan_mode holds every
# synchronized reset inactive, and the timer finds no removal check.
if {![info exists env(CHECK_SCENE)]} {
    set passed 0
    set failed 0
    foreach scene {func_slow func_fast} {
        set env(CHECK_SCENE) $scene
        catch {exec [info nameofexecutable] -no_init -exit [info script] 2>@1} output
        puts $output
        if {[regexp -line {^(\d+) passed, (\d+) failed$} $output -> p f]} {
            incr passed $p
            incr failed $f
        } else {
            puts "FAIL $scene: no result"
            incr failed
        }
    }
    puts "\nall scenes, reports in $reports"
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

set scene $env(CHECK_SCENE)
lassign [split $scene _] mode corner
set passed 0
set failed 0

proc result {ok text} {
    global passed failed scene
    if {$ok} {
        incr passed
        puts "pass $scene: $text"
    } else {
        incr failed
        puts "FAIL $scene: $text"
    }
}

# ----------------------------------------------------------------------
# Layout and timing
# ----------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc : $shift_sdc}]
source $platform/setRC.tcl
if {![file exists $spef]} {
    result 0 "extracted wires in $spef"
    puts "$passed passed, $failed failed"
    exit 1
}
read_spef $spef

# ----------------------------------------------------------------------
# Recovery and removal by clock
# ----------------------------------------------------------------------

proc worst_slack {text} {
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

foreach clock {lnk_clk pix_clk ring_clk} {
    set pins [all_registers -async_pins -clock [get_clocks $clock]]
    result [expr {[llength $pins] > 0}] "$clock has [llength $pins] asynchronous reset pins"
    if {[llength $pins] == 0} {
        continue
    }
    foreach {check delay} {recovery max removal min} {
        set file $reports/${scene}_${clock}_$check.rpt
        report_checks -path_delay $delay -to $pins -group_path_count 20 -endpoint_path_count 1 \
            -fields {slew capacitance fanout} > $file
        set worst [worst_slack [read [open $file]]]
        if {$worst eq ""} {
            result 0 "$clock $check: no path timed"
        } else {
            result [expr {$worst >= 0}] "$clock $check worst slack $worst ns"
        }
    }
}

# ----------------------------------------------------------------------
# Release trees
# ----------------------------------------------------------------------

# Each tree from the register or gate that releases it, through buffers,
# to its reset pins: the buffers that the flow built (reset_root_*,
# reset_tree_*) and any that a repair added, its depth, and the release
# edge's delay from the driver to the farthest pin.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc pin_of {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc walk_tree {net depth} {
    global tree_buffers tree_depth tree_leaves
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend tree_buffers [$inst getName]
            walk_tree [[driver_of_inst $inst] getNet] [expr {$depth + 1}]
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend tree_leaves $iterm
            set tree_depth [expr {max($tree_depth, $depth)}]
        }
    }
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

if {$scene eq "func_slow"} {
    set block [ord::get_db_block]
    set roots {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "" && [is_buffer [$driver getInst]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        set source $driver
        while {$source ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]]} {
            set source [driver_of [[[$source getInst] findITerm A] getNet]]
        }
        if {$source eq "" || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
            continue
        }
        dict set roots [[$driver getInst] getName] $driver
    }

    set lines {}
    set repair_buffers 0
    dict for {name driver} $roots {
        set tree_buffers {}
        set tree_depth 0
        set tree_leaves {}
        walk_tree [$driver getNet] 0
        set built [llength [lsearch -all -regexp $tree_buffers {^reset_(root|tree)_}]]
        set added [expr {[llength $tree_buffers] - $built}]
        incr repair_buffers $added
        # a tree from an input port has no clocked arrival at its driver
        set start [get_property [pin_of $driver] arrival_max_rise]
        set delay "-"
        if {[string is double -strict $start] && abs($start) < 1e6} {
            set latest $start
            foreach leaf $tree_leaves {
                set arrival [get_property [pin_of $leaf] arrival_max_rise]
                if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                    set latest [expr {max($latest, $arrival)}]
                }
            }
            set delay [format "%.3f" [expr {$latest - $start}]]
        }
        # named by the register behind the releasing gate, where there is one
        set label $name
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set feed [driver_of [$input getNet]]
                while {$feed ne "" && [is_buffer [$feed getInst]]} {
                    set feed [driver_of [[[$feed getInst] findITerm A] getNet]]
                }
                if {$feed ne "" && [string match sg13g2_sdf* [[[$feed getInst] getMaster] getName]]} {
                    set label [[$feed getInst] getName]
                }
            }
        }
        regsub {\$_DFF\w*$} [string map {\\ {}} $label] {} label
        lappend lines [format "%-58s %4d pins  depth %d  built %3d  other %3d  delay %6s ns" \
            $label [llength $tree_leaves] $tree_depth $built $added $delay]
    }
    set file [open $reports/trees_func_slow.rpt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    puts "release trees: [dict size $roots] drivers, $repair_buffers buffers not built by the flow"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
