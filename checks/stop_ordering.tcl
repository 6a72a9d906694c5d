# ----------------------------------------------------------------------
# stop_ordering.tcl    Write pointer ahead of the delayed writing level
# ----------------------------------------------------------------------

source flow/settings.tcl

set layout     [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$build/final/$design.def"}]
set parasitics [expr {[info exists env(CHECK_PARASITICS)] ? $env(CHECK_PARASITICS) : ""}]

# The pix_clk period between the writing level's fall and the pointer's
# move; a longer one is the check's own bad input
set pix_gap [expr {[info exists env(CHECK_PIX_PERIOD)] ? $env(CHECK_PIX_PERIOD) : 10.0}]

# Margin kept below two lnk_clk periods
set margin 0.2

# ----------------------------------------------------------------------
# Every functional scene, each in a session of its own
# ----------------------------------------------------------------------

# Pin properties hold the worst over all scenes of a session, so one
# scene is loaded at a time and this script runs itself once per scene.
if {![info exists env(CHECK_SCENE)]} {
    # Sign-off's extraction alone is read, which times long clock wires up
    # to 0.05 ns slower than the flow's. The run that left it must have
    # extracted this layout, as the clock tree check requires.
    if {$parasitics eq ""} {
        puts "FAIL layout: no sign-off extraction given (CHECK_PARASITICS)"
        puts "0 passed, 1 failed"
        exit 1
    }
    set run [file dirname $parasitics]
    if {[catch {exec python3 checks/extracted_layout.py --run $run --def $layout 2>@1} judged]} {
        regsub {\nchild process exited abnormally$} $judged {} judged
        puts "FAIL layout: $judged"
        puts "0 passed, 1 failed"
        exit 1
    }
    puts "layout: $judged"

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
read_sdc $sdc
source $platform/setRC.tcl
set spef $parasitics/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
puts "wires from $spef"
if {![file exists $spef]} {
    result 0 "extracted wires in $spef"
    puts "$passed passed, $failed failed"
    exit 1
}
read_spef $spef

# ----------------------------------------------------------------------
# First stages of the two synchronizers
# ----------------------------------------------------------------------

# Each first stage is found by its output net, which the RTL and the
# metal change name alike
proc first_stage {net} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [get_cells -of_objects $drivers]
}

set pointer_stages {}
foreach bit {0 1} {
    set cell [first_stage "u_read_handoff.u_wr_ptr_sync.stage1\[$bit\]"]
    if {$cell ne ""} {
        lappend pointer_stages $cell
    }
}
set level_stage [first_stage u_read_handoff.u_line_writing_sync.stage1]
result [expr {[llength $pointer_stages] == 2 && $level_stage ne ""}] \
    "first stages found: [llength $pointer_stages] of the write pointer, [llength $level_stage] of the writing level"
if {[llength $pointer_stages] != 2 || $level_stage eq ""} {
    puts "$passed passed, $failed failed"
    exit 1
}

# Library setup of the pointer's first stages, from their own check. The
# crossing's exception is taken off in this session, so that the timer
# reports the plain setup check.
unset_path_exceptions -from [get_cells u_write_unit.wr_ptr*] -to [get_cells u_read_handoff.u_wr_ptr_sync.stage1*]

proc check_time {pin} {
    sta::with_output_to_variable text {
        report_checks -path_delay max -to $pin -format full -digits 4
    }
    if {![regexp -line {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> value]} {
        return ""
    }
    return [expr {abs($value)}]
}

proc pin_of {cell name} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

# Latest arrival of the pointer and earliest of the level, each from its
# pix_clk edge at the clock source, and the lnk_clk arrivals at the stages
set pointer_arrival ""
set pointer_clock ""
set setup ""
foreach cell $pointer_stages {
    set data [pin_of $cell D]
    set arrival [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
    set clock [get_property [pin_of $cell CLK] arrival_min_rise]
    set time [check_time $data]
    if {$pointer_arrival eq "" || $arrival > $pointer_arrival} {
        set pointer_arrival $arrival
    }
    if {$pointer_clock eq "" || $clock < $pointer_clock} {
        set pointer_clock $clock
    }
    if {$time ne "" && ($setup eq "" || $time > $setup)} {
        set setup $time
    }
}
set data [pin_of $level_stage D]
set level_arrival [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
set level_clock [get_property [pin_of $level_stage CLK] arrival_max_rise]
result [expr {$setup ne ""}] "library setup of the pointer's first stages read"
if {$setup eq ""} {
    puts "$passed passed, $failed failed"
    exit 1
}

# ----------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------

# The level falls one pix_clk period before the pointer moves, and the
# acknowledge reads the pointer's synchronizer two lnk_clk edges after the
# edge that takes the level's fall, which comes no earlier than the fall
# reaches the first stage. The pointer must be settled at its own first
# stage by then.
set lnk_period [get_property [get_clocks lnk_clk] period]
set spread [expr {$pix_gap + ($pointer_arrival - $level_arrival) + ($level_clock - $pointer_clock) + $setup}]
set allowed [expr {2 * $lnk_period - $margin}]
puts [format "pix_clk period %.3f ns, pointer at its first stage %.3f ns (latest), level %.3f ns (earliest)" \
    $pix_gap $pointer_arrival $level_arrival]
puts [format "lnk_clk at the pointer's first stage %.3f ns (earliest), at the level's %.3f ns (latest), setup %.3f ns" \
    $pointer_clock $level_clock $setup]
result [expr {$spread <= $allowed}] \
    [format "pointer settled %.3f ns after the level's capture edge, within 2 lnk_clk periods less %.1f ns (%.3f), margin %.3f ns" \
        $spread $margin $allowed [expr {$allowed - $spread}]]

puts "$passed passed, $failed failed"
