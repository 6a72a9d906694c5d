# ----------------------------------------------------------------------
# reset_timing.tcl    Recovery and removal of every reset tree
# ----------------------------------------------------------------------

source flow/settings.tcl

set layout     [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$build/final/$design.def"}]
set parasitics [expr {[info exists env(CHECK_PARASITICS)] ? $env(CHECK_PARASITICS) : ""}]
set reports    [expr {[info exists env(CHECK_REPORTS)] ? $env(CHECK_REPORTS) : "$build/checks/reset"}]
file mkdir $reports

# ----------------------------------------------------------------------
# Every scene, each in a session of its own
# ----------------------------------------------------------------------

# In shift mode scan_mode holds every reset pin inactive, so the timer
# finds no recovery or removal check there. Those scenes are still run, to
# see that no reset pin is left both untimed and free.
if {![info exists env(CHECK_SCENE)]} {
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

proc give_up {text} {
    global passed failed
    result 0 $text
    puts "$passed passed, $failed failed"
    exit 1
}

# ----------------------------------------------------------------------
# Sign-off's extraction of this corner
# ----------------------------------------------------------------------

# No flow stage runs this check, so it takes sign-off's extraction alone,
# which reads long wires up to 0.05 ns slower than the flow's
if {$parasitics eq ""} {
    give_up "no sign-off extraction given (CHECK_PARASITICS)"
}
if {![file isdirectory $parasitics]} {
    give_up "sign-off extraction folder $parasitics"
}
set spef $parasitics/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
if {![file exists $spef]} {
    give_up "sign-off's extracted wires $spef"
}
if {![file exists $layout]} {
    give_up "layout $layout"
}

# The run that left the extraction must have extracted this layout: its
# layout step names the DEF that it read, and the report's sha256 of that
# DEF must be the checked one's. A run that lists this DEF in another
# role, such as the frozen start of a metal change, is refused.
set run [file dirname $parasitics]
if {[catch {exec python3 checks/extracted_layout.py --run $run --def $layout 2>@1} judged]} {
    regsub {\nchild process exited abnormally$} $judged {} judged
    give_up "sign-off run $run: $judged"
}
result 1 "sign-off run $run: $judged"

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
puts "wires from $spef"
read_spef $spef

# A run of a metal change also lists the frozen start's DEF, so the digest
# alone lets that DEF through. An extraction of another layout leaves some
# loaded nets without wires, which this catches.
set text [sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}]
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        give_up "unannotated driver $name is not in the layout"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0 ||
        [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend bare $name
    }
}
result [expr {[llength $bare] == 0}] \
    "every loaded net has extracted wires ([llength $bare] drivers lack them[expr {[llength $bare] ? ", [join [lrange $bare 0 4] {, }]" : ""}])"

# ----------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------

# Reset pins of flops with no reset are tied inactive, and in shift mode
# every one is, so a pin is either held at 1 or must be timed. A flop
# that drives nothing may be held in reset, as release 2.1's unused spare
# flops are.
proc drives_nothing {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set reset_pins [all_registers -async_pins]
set held 0
set parked 0
set asserted {}
array set free {}
foreach pin $reset_pins {
    switch [sta::pin_sim_logic_value $pin] {
        1 {
            incr held
        }
        0 {
            if {[drives_nothing $pin]} {
                incr parked
            } else {
                lappend asserted [get_full_name $pin]
            }
        }
        default {
            set free([get_full_name $pin]) $pin
        }
    }
}
puts "[llength $reset_pins] reset pins, $held held inactive, $parked held active on unused flops,\
    [array size free] released by a tree"
result [expr {[llength $asserted] == 0}] \
    "no used flop held in reset ([llength $asserted][expr {[llength $asserted] ? ", [join [lrange $asserted 0 4] {, }]" : ""}])"

# ----------------------------------------------------------------------
# Recovery and removal by clock
# ----------------------------------------------------------------------

proc endpoint_slacks {text} {
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}

proc worst {values} {
    if {[llength $values] == 0} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

# Pins whose release starts at an input port, with that port
proc port_released {pins} {
    set ports {}
    if {[llength $pins] == 0} {
        return $ports
    }
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] \
                      -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        if {[get_ports -quiet $start] ne ""} {
            dict set ports [get_full_name [get_property $path endpoint]] $start
        }
    }
    return $ports
}

# The functional domains must each release some pins. In shift mode every
# pin is held, and a free one would be timed on scan_clk.
set domains [expr {$mode eq "func" ? {lnk_clk pix_clk ring_clk} : {}}]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {$name ni $domains} {
        lappend domains $name
    }
}

# A raw reset clears its own synchronizer asynchronously, and the
# constraints bound that release by a period with no hold, so those pins
# have recovery alone
set slacks {recovery {} removal {}}
set raw_released {}
foreach clock $domains {
    set pins [lmap pin [all_registers -async_pins -clock [get_clocks $clock]] {
        expr {[info exists free([get_full_name $pin])] ? $pin : [continue]}
    }]
    if {[llength $pins] == 0} {
        if {$mode eq "func" && $clock in {lnk_clk pix_clk ring_clk}} {
            result 0 "$clock releases no reset pin"
        }
        continue
    }
    foreach {check delay} {recovery max removal min} {
        set file $reports/${scene}_${clock}_$check.rpt
        report_checks -path_delay $delay -to $pins -group_path_count 20 -endpoint_path_count 1 \
            -digits 3 -fields {slew capacitance fanout} > $file
        set text [sta::with_output_to_variable ends {
            report_checks -path_delay $delay -to $pins -format end -group_path_count [llength $pins] \
                -endpoint_path_count 1 -digits 3
        }]
        set ends [endpoint_slacks $ends]
        dict set slacks $check [dict merge [dict get $slacks $check] $ends]
        set raw {}
        if {$check eq "removal"} {
            set raw [port_released [lmap pin $pins {
                expr {[dict exists $ends [get_full_name $pin]] ? [continue] : $pin}
            }]]
            set raw_released [dict merge $raw_released $raw]
        }
        set low [worst [dict values $ends]]
        if {$low eq ""} {
            result 0 "$clock $check: none of [llength $pins] reset pins timed"
            continue
        }
        set text [format "%s %s worst slack %.3f ns, %d of %d reset pins timed" $clock $check $low \
            [dict size $ends] [llength $pins]]
        if {[dict size $raw] > 0} {
            append text ", [dict size $raw] released by [join [lsort -unique [dict values $raw]] {, }] alone"
        }
        result [expr {$low >= 0 && [dict size $ends] + [dict size $raw] == [llength $pins]}] $text
    }
}
set untimed [lmap name [array names free] {
    expr {[dict exists $slacks recovery $name] &&
          ([dict exists $slacks removal $name] || [dict exists $raw_released $name]) ? [continue] : $name}
}]
result [expr {[llength $untimed] == 0}] \
    "every reset pin is held inactive or timed ([llength $untimed] neither[expr {[llength $untimed] ? ", [join [lrange $untimed 0 4] {, }]" : ""}])"

# ----------------------------------------------------------------------
# Release trees
# ----------------------------------------------------------------------

# Each tree from the register or gate that releases it, through buffers,
# to its reset pins: the buffers that the flow built (reset_root_*,
# reset_tree_*) and any that a repair added, its depth, the release
# edge's delay from the driver to the farthest pin, and the worst
# recovery and removal among its pins.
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
set open_trees {}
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

    # worst of its pins, "port" where a raw reset alone releases them and
    # "held" where scan_mode holds them all
    set leaf_names [lmap leaf $tree_leaves {get_full_name [pin_of $leaf]}]
    set released [llength [lmap pin $leaf_names {expr {[info exists free($pin)] ? $pin : [continue]}}]]
    set tree_slacks {}
    foreach check {recovery removal} {
        set values [lmap pin $leaf_names {
            expr {[dict exists $slacks $check $pin] ? [dict get $slacks $check $pin] : [continue]}
        }]
        set low [worst $values]
        set raw [llength [lmap pin $leaf_names {expr {[dict exists $raw_released $pin] ? $pin : [continue]}}]]
        if {$low ne ""} {
            lappend tree_slacks [format "%.3f" $low]
        } elseif {$check eq "removal" && $raw == $released && $raw > 0} {
            lappend tree_slacks port
        } elseif {$released == 0} {
            lappend tree_slacks held
        } else {
            lappend tree_slacks -
            lappend open_trees $name
        }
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
    lappend lines [format "%-42s %4d pins  depth %2d  built %3d  other %3d  delay %6s  recovery %7s  removal %7s" \
        $label [llength $tree_leaves] $tree_depth $built $added $delay {*}$tree_slacks]
}
set file [open $reports/trees_$scene.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "release trees: [dict size $roots] drivers, $repair_buffers buffers not built by the flow"
result [expr {[dict size $roots] > 0 && [llength $open_trees] == 0}] \
    "recovery and removal read on each of [dict size $roots] release trees ([llength [lsort -unique $open_trees]] not)"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
