# ----------------------------------------------------------------------
# power_split.tcl    Instance powers of a layout under a workload
# ----------------------------------------------------------------------

source flow/settings.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

set layout   [setting POWER_LAYOUT]
set spef     [setting POWER_SPEF]
set activity [setting POWER_ACTIVITY]
set out      [setting POWER_OUT]
set cell_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib [expr {[info exists env(POWER_SRAM_LIB)] ? $env(POWER_SRAM_LIB) : "$sram_dir/lib/${macro}_typ_1p20V_25C.lib"}]

foreach file [list $layout $spef $activity $cell_lib $sram_lib] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
    }
}
file mkdir $out

# ----------------------------------------------------------------------
# Layout at the typical corner
# ----------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $sram_lib

# Sign-off writes its database in an older schema than the layout tool
# reads, so its DEF is given instead.
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $layout
}
read_spef $spef

# Drivers and loads of the ports as the constraints give them. No clock
# is defined before the powers are taken, because a clock's own activity
# would replace the workload's on its port and tree.
foreach port [get_ports *] {
    switch [get_property $port direction] {
        input {
            set_driving_cell -lib_cell sg13g2_buf_4 -pin X $port
        }
        output {
            set_load [expr {[string match lane_word* [get_full_name $port]] ? 0.020 : 0.010}] $port
        }
    }
}

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------

# Each data line reads: set "::so::activity(PIN)" {transitions_per_second duty},
# with PIN as instance.pin. The file ends with code that applies the
# values, which is not run here, only counted.
set file [open $activity]
set entries 0
set code_lines 0
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        if {![string is double -strict $rate] || ![string is double -strict $duty]} {
            puts "FAIL: unparsed activity line: $line"
            exit 1
        }
        set toggles([subst -nocommands -novariables $name]) [list $rate $duty]
        incr entries
    } elseif {[string match {set "::so::activity*} $line]} {
        puts "FAIL: unparsed activity line: $line"
        exit 1
    } else {
        incr code_lines
    }
}
close $file
if {$entries == 0} {
    puts "FAIL: no activity in $activity"
    exit 1
}

proc activity_key {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    return "[string range $name 0 [expr {$cut - 1}]].[string range $name [expr {$cut + 1}] end]"
}

# Pins of equal activity are set together.
proc apply_activity {pins} {
    array set same {}
    foreach pin $pins {
        lappend same($::given($pin)) $pin
    }
    foreach value [array names same] {
        lassign $value rate duty
        set_power_activity -pins $same($value) -density [expr {$rate * 1e-9}] -duty $duty
    }
}

# Pins held at their duty with no transition
proc steady {pins} {
    array set same {}
    foreach pin $pins {
        lappend same([lindex $::given($pin) 1]) $pin
    }
    foreach duty [array names same] {
        set_power_activity -pins $same($duty) -density 0 -duty $duty
    }
}

set annotated {}
set unannotated {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin net] in {"" NULL}} continue
    set key [activity_key $pin]
    if {[info exists toggles($key)]} {
        set given($pin) $toggles($key)
        lappend annotated $pin
    } else {
        lappend unannotated [get_full_name $pin]
    }
}
apply_activity $annotated

set ports 0
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    set name [get_full_name $port]
    if {[info exists toggles($name)]} {
        lassign $toggles($name) rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
        incr ports
    } else {
        lappend unannotated $name
    }
}

set file [open $out/unannotated.txt w]
foreach name $unannotated { puts $file $name }
close $file

puts "activity: $entries entries, $code_lines other lines not run"
puts "activity: [llength $annotated] pins and $ports ports annotated, [llength $unannotated] without activity"

# ----------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------

set scene [sta::cmd_scene]
set workload [sta::design_power $scene]

foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set cells($name) $cell
    set power($name) [lrange [sta::instance_power $inst $scene] 0 2]
    if {$cell eq $macro} {
        set role($name) macro
    } elseif {[get_property $inst is_clock_gate]} {
        set role($name) clock_gate
    } elseif {[get_property $inst is_sequential]} {
        set role($name) register
    } else {
        set role($name) other
    }
    if {$role($name) ne "other"} {
        lappend clocked $inst
    }
}

# Clock pins alone: every other pin of a register, clock gate or SRAM
# steady at its duty. An SRAM's clock pin still carries its accesses,
# since their energy is given under the enables' states.
set held {}
foreach inst $clocked {
    foreach pin [get_pins -of_objects $inst] {
        if {![info exists given($pin)]} continue
        if {![get_property [get_property $pin liberty_port] is_clock]} {
            lappend held $pin
        }
    }
}
steady $held
foreach inst $clocked {
    set clock_internal([get_full_name $inst]) [lindex [sta::instance_power $inst $scene] 0]
}
apply_activity $held

# SRAM port A alone, port B steady
set held {}
foreach inst $clocked {
    if {[get_property $inst ref_name] ne $macro} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[info exists given($pin)] && [string match B_* [get_property $pin name]]} {
            lappend held $pin
        }
    }
}
steady $held
foreach inst $clocked {
    if {[get_property $inst ref_name] eq $macro} {
        set port_a_internal([get_full_name $inst]) [lindex [sta::instance_power $inst $scene] 0]
    }
}
apply_activity $held

# Every pin must have its own activity back.
set total [sta::design_power $scene]
puts [format "power: internal %.6f, switching %.6f, leakage %.6f, total %.6f mW" \
    [expr {[lindex $total 0] * 1e3}] [expr {[lindex $total 1] * 1e3}] \
    [expr {[lindex $total 2] * 1e3}] [expr {[lindex $total 3] * 1e3}]]
if {abs([lindex $total 3] - [lindex $workload 3]) > 1e-9 * [lindex $workload 3]} {
    puts "FAIL: the total moved from [lindex $workload 3] to [lindex $total 3] W over the partial passes"
    exit 1
}

# ----------------------------------------------------------------------
# Slews and nets as the powers saw them
# ----------------------------------------------------------------------

foreach pin [get_pins -hierarchical *] {
    set slew($pin) [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

set file [open $out/nets.tsv w]
puts $file [join {net wire_pf pin_pf} \t]
foreach net [get_nets -hierarchical *] {
    puts $file [join [list [get_full_name $net] [get_property $net wire_capacitance] \
        [get_property $net pin_capacitance]] \t]
}
close $file

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# The functional mode's clocks and case values, propagated, tell each
# pin's clock or the clocks of the data that it carries.
set ::clock_tree_built 1
source $sdc

proc names {objects} {
    return [join [lmap object $objects { get_full_name $object }] ,]
}

set file [open $out/pins.tsv w]
puts $file [join {instance pin direction net rise_slew_ns fall_slew_ns clocks data_clocks} \t]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin net] in {"" NULL}} continue
    puts $file [join [list [get_full_name [get_property $pin instance]] [get_property $pin name] \
        [get_property $pin direction] [get_full_name [get_nets -of_objects $pin]] {*}$slew($pin) \
        [names [get_property $pin clocks]] [names [get_property $pin clock_domains]]] \t]
}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    set name [get_full_name $port]
    puts $file [join [list {} $name [get_property $port direction] $name 0 0 \
        [names [get_property $port clocks]] {}] \t]
}
close $file

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set file [open $out/instances.tsv w]
puts $file [join {instance cell role internal_w switching_w leakage_w clock_internal_w port_a_internal_w} \t]
foreach name [lsort [array names power]] {
    set clock_part [expr {[info exists clock_internal($name)] ? $clock_internal($name) : ""}]
    set port_part  [expr {[info exists port_a_internal($name)] ? $port_a_internal($name) : ""}]
    puts $file [join [list $name $cells($name) $role($name) {*}$power($name) $clock_part $port_part] \t]
}
close $file

puts "written: $out/instances.tsv, pins.tsv, nets.tsv, unannotated.txt"
