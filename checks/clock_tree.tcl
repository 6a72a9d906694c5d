# ----------------------------------------------------------------------
# clock_tree.tcl    Skew, insertion delay and slew of every clock tree
# ----------------------------------------------------------------------

source flow/settings.tcl

set layout [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$build/final/$design.def"}]
set spef   [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : "$build/retrim/$design.spef"}]

# Sign-off's own extraction of each corner, where a folder of it is given,
# reads long clock wires up to 0.05 ns slower than the flow's
set parasitics [expr {[info exists env(CHECK_PARASITICS)] ? $env(CHECK_PARASITICS) : ""}]

# ----------------------------------------------------------------------
# Every scene, each in a session of its own
# ----------------------------------------------------------------------

# Pin properties hold the worst over all scenes of a session, so one
# scene is loaded at a time and this script runs itself once per scene.
if {![info exists env(CHECK_SCENE)]} {
    # The run that left the extraction must have extracted this layout.
    # Its layout step names the DEF that it read, and the report's sha256
    # of that DEF must be the checked one's. A run that lists this DEF in
    # another role, such as the frozen start of a metal change, is refused.
    if {$parasitics ne ""} {
        set run [file dirname $parasitics]
        if {[catch {exec python3 checks/extracted_layout.py --run $run --def $layout 2>@1} judged]} {
            regsub {\nchild process exited abnormally$} $judged {} judged
            puts "FAIL layout: $judged"
            puts "0 passed, 1 failed"
            exit 1
        }
        puts "layout: $judged"
    }

    set passed 0
    set failed 0
    foreach scene $scenes {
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
    puts "\nall scenes"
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
if {$parasitics ne ""} {
    set spef $parasitics/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
}
puts "wires from $spef"
if {![file exists $spef]} {
    result 0 "extracted wires in $spef"
    puts "$passed passed, $failed failed"
    exit 1
}
read_spef $spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Sinks by tree
# ----------------------------------------------------------------------

# A sink belongs to the tree of the root mux that its clock passes, so
# that the shift mode, where scan_clk drives all three, is split the same
# way as the functional one.
array set root_of {}
proc tree_root {net} {
    global root_of
    set name [$net getName]
    if {[info exists root_of($name)]} {
        return $root_of($name)
    }
    set root ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^u_(\w+)_clock_mux\.} [$inst getName] -> domain]} {
            set root $domain
        } else {
            foreach input [$inst getITerms] {
                set pin [[$input getMTerm] getName]
                if {[$input isInputSignal] && $pin in {A CLK} && [$input getNet] ne "NULL"} {
                    set root [tree_root [$input getNet]]
                }
            }
        }
    }
    set root_of($name) $root
    return $root
}

set arrivals {}
set lost 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
        continue
    }
    set net [[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
    set root [tree_root [$net getNet]]
    if {$root eq ""} {
        incr lost
        puts "no root mux behind [get_full_name $pin]"
        continue
    }
    dict lappend arrivals $root [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
result [expr {$lost == 0}] "every clock sink lies behind a root mux ($lost do not)"

# ----------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------

# Skew is the spread of the rising arrivals at the sinks, all read on the
# late side, so that the derates do not count as skew.
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_count
    }
}
foreach root {pix lnk ring} {
    if {![dict exists $arrivals $root]} {
        result 0 "$root tree has no sinks"
        continue
    }
    set sinks  [lsort -real -index 0 [dict get $arrivals $root]]
    set first  [lindex $sinks 0]
    set last   [lindex $sinks end]
    set skew   [expr {[lindex $last 0] - [lindex $first 0]}]
    set srams  [llength [lsearch -all -glob [dict get $arrivals $root] {* u_buffer.u_*.u_sram/*}]]
    puts [format "%-5s %5d sinks (%d SRAM pins)  %.3f to %.3f ns  skew %.3f ns" $root \
        [llength $sinks] $srams [lindex $first 0] [lindex $last 0] $skew]
    puts "      earliest [lindex $first 1], latest [lindex $last 1]"
    result [expr {$skew <= $clock_skew_limit}] [format "%s skew %.3f ns, limit %.1f" $root $skew $clock_skew_limit]
    result [expr {[lindex $last 0] <= $clock_latency_limit}] \
        [format "%s insertion delay %.3f ns, limit %.1f" $root [lindex $last 0] $clock_latency_limit]
    if {$root in {pix lnk}} {
        result [expr {$srams == $sram_count}] "$root tree reaches the clock pin of each of the $sram_count SRAMs ($srams)"
    }

    # Spare flops are sinks like any other. Those that a metal change took
    # are named, so that the window above is seen to hold them.
    foreach sink $sinks {
        lassign $sink arrival pin
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        if {![string match spare_* [$inst getName]] || [[$inst findITerm Q] getNet] eq "NULL"} {
            continue
        }
        puts [format "      used spare flop %s at %.3f ns, %.3f after the earliest and %.3f before the latest" \
            [$inst getName] $arrival [expr {$arrival - [lindex $first 0]}] [expr {[lindex $last 0] - $arrival}]]
    }
}

# ----------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------

set limited 0
foreach file [list $sdc $shift_sdc] {
    set text [read [open $file]]
    if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
        set limited 1
    }
}
if {$limited} {
    set text [sta::with_output_to_variable report {
        report_check_types -max_slew -violators
    }]
    set over [regexp -all -line {VIOLATED} $report]
    result [expr {$over == 0}] "slew within the limits at every pin, clock tree included ($over over)"
} else {
    puts "note: the constraints set no slew limit on clock paths, so clock slew is not checked"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
