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

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
