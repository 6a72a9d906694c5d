# ----------------------------------------------------------------------
# sram_trim.tcl    SRAM read and capture clocks on the routed wires
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage $eco_from
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# Sign-off's extraction of the routed layout where the ECO stage has one
set parasitics [expr {[info exists env(FLOW_ECO_PARASITICS)] ? $env(FLOW_ECO_PARASITICS) : ""}]
if {$parasitics eq ""} {
    read_spef $build/$eco_from/$design.spef
} else {
    set files [glob -nocomplain $parasitics/slow_*.spef]
    if {[llength $files] != 1} {
        error "expected one slow_*.spef in $parasitics, found [llength $files]"
    }
    read_spef [lindex $files 0]
}

set reports $build/$eco_stage
file mkdir $reports
set block [ord::get_db_block]

# Registers of a clock, SRAMs aside, at their earliest or latest
proc register_bound {clock reference {excluded ""}} {
    set bound ""
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] isBlock] || ($excluded ne "" && [regexp $excluded $name])} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$bound eq "" || ($reference eq "latest" ? $arrival > $bound : $arrival < $bound)} {
            set bound $arrival
        }
    }
    return $bound
}

# Delay buffers right at a pin, nearest the pin first
proc pin_delay_buffers {iterm} {
    global sram_clock_buffer
    set buffers {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match sram_clock_* [$driver getName]]
                || [[$driver getMaster] getName] ne $sram_clock_buffer
                || [llength [$net getITerms]] != 2} {
            return $buffers
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
}

# Delay buffers of a read clock's chain, nearest the pin first, past its
# own buffer where an earlier round sized that
proc chain_delay_buffers {iterm} {
    global sram_clock_buffer sram_clock_fine_cells
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver ne "" && [string match sram_clock_* [$driver getName]] && [llength [$net getITerms]] == 2
            && [[$driver getMaster] getName] ne $sram_clock_buffer
            && [[$driver getMaster] getName] in $sram_clock_fine_cells} {
        set iterm [$driver findITerm A]
    }
    return [pin_delay_buffers $iterm]
}

# Delay buffers that an earlier round put ahead of a group, nearest first
proc capture_delay_buffers {net} {
    global capture_clock_buffer
    set buffers {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match capture_clock_delay* [$driver getName]]
                || [[$driver getMaster] getName] ne $capture_clock_buffer} {
            return $buffers
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
}

file delete -force $reports/resize.rpt $reports/capture_masters.rpt

proc own_read_driver {inst_name} {
    global sram_clock_fine_cells
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm B_CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2
            || [[$driver getMaster] getName] ni $sram_clock_fine_cells} {
        return ""
    }
    return $driver
}

# Sizes of a read clock's own buffer as {master arrival}, its own first
proc read_clock_sizes {inst_name} {
    global sram_clock_fine_cells
    set driver [own_read_driver $inst_name]
    if {$driver eq ""} {
        return {}
    }
    set original [[$driver getMaster] getName]
    set pin [get_pins $inst_name/B_CLK]
    set sizes [list [list $original [get_property $pin arrival_max_rise]]]
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    foreach master $sram_clock_fine_cells {
        if {$master ne $original} {
            replace_cell [$driver getName] $master
            lappend sizes [list $master [get_property $pin arrival_max_rise]]
        }
    }
    replace_cell [$driver getName] $original
    $driver setDoNotTouch $held
    return $sizes
}

# Read clocks drawn together. The worst slice's lead is the read lead less
# the spread of the read clocks, so each read clock takes the size of its
# own buffer that comes latest without passing the latest read clock, and
# the latest the size that comes earliest without passing below the others,
# none below the floor that the skew limit sets against the other registers.
# The sizes stay in place in this session.
proc draw_read_clocks {} {
    global read_clock read_pin floor resizes equalized
    for {set round 0} {$round < 3} {incr round} {
        set order [lsort -real -stride 2 -index 1 $read_clock]
        lassign [lrange $order end-1 end] late late_arrival
        set moved 0
        dict for {key inst_name} $read_pin {
            set sizes [read_clock_sizes $inst_name]
            if {[llength $sizes] < 2} {
                continue
            }
            lassign [lindex $sizes 0] original arrival
            set best [list $original $arrival]
            set others_early [tcl::mathfunc::min {*}[dict values [dict remove $read_clock $key]]]
            foreach size [lrange $sizes 1 end] {
                lassign $size master candidate
                if {$candidate < $floor} {
                    continue
                }
                if {$key ne $late} {
                    set better [expr {$candidate > [lindex $best 1] + 0.001 && $candidate <= $late_arrival}]
                } else {
                    set better [expr {$candidate < [lindex $best 1] - 0.001 && $candidate >= $others_early}]
                }
                if {$better} {
                    set best [list $master $candidate]
                }
            }
            if {[lindex $best 0] ne $original} {
                set driver [own_read_driver $inst_name]
                $driver setDoNotTouch 0
                replace_cell [$driver getName] [lindex $best 0]
                $driver setDoNotTouch 1
                set resizes [lsearch -all -inline -not -index 0 $resizes [$driver getName]]
                lappend resizes [list [$driver getName] {*}$best]
                dict set equalized $key 1
                set moved 1
            }
        }
        dict for {key inst_name} $read_pin {
            dict set read_clock $key [get_property [get_pins $inst_name/B_CLK] arrival_max_rise]
        }
        if {!$moved} {
            break
        }
    }
}

if {$eco_from eq "route"} {

# A read clock that leads the latest register by more than the read lead
# steps later into its window. One that is later stays where it is: the
# worst slice's read lead is the read lead less the spread of the read
# clocks, and stepping a late clock to the window's early end only widens
# that spread. The trim round gives back what it can. Capture registers
# then follow their SRAM by the capture lead where the skew limit lets
# them, with delay buffers of about one capture step each on their share
# of a leaf net.
set band_end [register_bound lnk_clk latest]
set target [expr {$band_end - $sram_read_lead}]
set clock_trims {}
set read_clock {}

# A read clock short of its window by less than a step takes the size of
# its own buffer that reaches the window soonest, since a delay buffer of
# 0.10 ns or more would widen the read clocks' spread by as much
proc read_clock_size {inst_name pin_name target} {
    global sram_clock_fine_cells
    set block [ord::get_db_block]
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
        return {}
    }
    set original [[$driver getMaster] getName]
    if {$original ni $sram_clock_fine_cells} {
        return {}
    }
    set best {}
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    foreach master $sram_clock_fine_cells {
        replace_cell [$driver getName] $master
        set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
        if {$arrival >= $target && ($best eq "" || $arrival < [lindex $best 2])} {
            set best [list [$driver getName] $master $arrival]
        }
    }
    replace_cell [$driver getName] $original
    $driver setDoNotTouch $held
    if {$best ne "" && [lindex $best 1] eq $original} {
        return {}
    }
    return $best
}
set resizes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {A_CLK B_CLK} {
        set pin [get_pins [$inst getName]/$pin_name]
        set clock [get_name [get_property $pin clocks]]
        if {$clock ni $sram_clocks_after_tree} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set steps 0
        if {$arrival < $target} {
            set sized [read_clock_size [$inst getName] $pin_name $target]
            if {[llength $sized] == 3} {
                lappend resizes $sized
                set arrival [lindex $sized 2]
            } else {
                set steps [expr {int(ceil(($target - $arrival) / $sram_clock_step))}]
            }
        }
        lappend clock_trims [list [$inst getName] $pin_name $arrival $target $steps]
        set key [regexp -inline $sram_key_pattern [$inst getName]]
        dict set read_clock $key [expr {$arrival + $steps * $sram_clock_step}]
    }
}

set trim_file [open $reports/sram_clocks.rpt w]
puts $trim_file [format "band end %.3f ns, read lead %.3f ns" $band_end $sram_read_lead]
puts $trim_file [format "%-40s %6s %6s  %s" pin routed target steps]
foreach trim $clock_trims {
    lassign $trim inst_name pin_name arrival target steps
    puts $trim_file [format "%-40s %6.3f %6.3f  %+d" $inst_name/$pin_name $arrival $target $steps]
}
close $trim_file
puts [read [open $reports/sram_clocks.rpt]]
set resize_file [open $reports/resize.rpt w]
foreach resize $resizes {
    puts $resize_file [format "%s %s %.3f" {*}$resize]
}
close $resize_file

# No capture register may come later than the earliest read clock by more
# than the read lead, which is the skew limit less a little
set ceiling [expr {[tcl::mathfunc::min {*}[dict values $read_clock]] + $sram_read_lead}]
set groups {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp $capture_pattern $name]} {
        continue
    }
    set key [regexp -inline $sram_key_pattern $name]
    set arrival [get_property $pin arrival_max_rise]
    set needed [expr {[dict get $read_clock $key] + $capture_lead - $arrival}]
    set steps [expr {$needed > 0.0 ? int(ceil($needed / $capture_clock_step)) : 0}]
    set inst [$block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $groups $net]} {
        lassign [dict get $groups $net] most latest names
    } else {
        lassign {0 0.0 {}} most latest names
    }
    dict set groups $net [list [expr {max($most, $steps)}] [expr {max($latest, $arrival)}] [concat $names [list [$inst getName]]]]
}
# A group over the ceiling gives back the delay buffers of an earlier round
foreach net [dict keys $groups] {
    lassign [dict get $groups $net] steps latest names
    set available [llength [capture_delay_buffers $net]]
    while {$steps > -$available && $latest + $steps * [lindex $capture_step_range 1] > $ceiling} {
        incr steps -1
    }
    if {$steps == 0} {
        dict unset groups $net
    } else {
        dict set groups $net [list $steps $names]
    }
}

} else {

# The trim round moves nothing that meets its limits. A capture group
# later than the ceiling gives back a delay buffer where its setup allows,
# and the earliest read clock steps later where its own captures allow,
# so that skew holds; a capture group that misses setup then steps later
# where the ceiling lets it. Steps are judged at the largest buffer delay.
proc capture_groups {} {
    global capture_pattern sram_key_pattern
    set groups {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![regexp $capture_pattern $name]} {
            continue
        }
        set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
        set arrival [get_property $pin arrival_max_rise]
        set slack [get_property [get_pins $name/D] slack_max]
        if {[dict exists $groups $net]} {
            lassign [dict get $groups $net] key latest worst names
            dict set groups $net [list $key [expr {max($latest, $arrival)}] [expr {min($worst, $slack)}] \
                [concat $names [list $name]]]
        } else {
            dict set groups $net [list [regexp -inline $sram_key_pattern $name] $arrival $slack [list $name]]
        }
    }
    return $groups
}

set read_clock {}
set read_pin {}
set read_steps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins [$inst getName]/B_CLK]
    if {[get_name [get_property $pin clocks]] ni $sram_clocks_after_tree} {
        continue
    }
    set key [regexp -inline $sram_key_pattern [$inst getName]]
    dict set read_clock $key [get_property $pin arrival_max_rise]
    dict set read_pin $key [$inst getName]
    dict set read_steps $key 0
}

set others [register_bound lnk_clk latest $capture_pattern]
set floor [expr {$others - $sram_read_lead}]
set resizes {}
set equalized {}

draw_read_clocks

set groups [capture_groups]
set band_end [register_bound lnk_clk latest]
set steps {}
dict for {net entry} $groups {
    dict set steps $net 0
}
set read_arrival $read_clock

# A read clock that the route round's steps left later than it needs gives
# one delay buffer back where it then still arrives after the earliest read
# clock, so skew holds. The step count there takes the smallest buffer
# delay, which can overshoot by a step. Its captures gain the buffer's own
# delay on these wires.
#
# Where its own buffer was sized, the buffer behind it goes instead, and the
# own buffer takes the size that then arrives earliest without passing the
# earliest read clock: a chain of 0.10 ns buffers alone missed that bound by
# a picosecond and left its slice 0.10 ns late.
set trial_margin 0.003
set given_back {}
set earliest_read [tcl::mathfunc::min {*}[dict values $read_arrival]]
dict for {key inst_name} $read_pin {
    set iterm [[$block findInst $inst_name] findITerm B_CLK]
    set buffers [chain_delay_buffers $iterm]
    set own [own_read_driver $inst_name]
    set behind [expr {$own ne "" && [llength $buffers] > 0 && [lindex $buffers 0] ne $own}]
    if {[llength $buffers] == 0 || ([dict exists $equalized $key] && !$behind)} {
        continue
    }
    set name [[lindex $buffers 0] getName]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise]
                     - [get_property [get_pins $name/A] arrival_max_rise]}]
    set moved [expr {[dict get $read_arrival $key] - $delay}]
    if {$behind} {
        set arrival [dict get $read_arrival $key]
        set original [[$own getMaster] getName]
        set best ""
        foreach size [read_clock_sizes $inst_name] {
            lassign $size master sized
            set candidate [expr {$sized - $delay}]
            if {$candidate >= $earliest_read + $trial_margin && ($best eq "" || $candidate < [lindex $best 1])} {
                set best [list $master $candidate]
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best master moved
        set delay [expr {$arrival - $moved}]
        if {$master ne $original} {
            $own setDoNotTouch 0
            replace_cell [$own getName] $master
            $own setDoNotTouch 1
            set resizes [lsearch -all -inline -not -index 0 $resizes [$own getName]]
            lappend resizes [list [$own getName] $master $moved]
        }
    } elseif {$moved < $earliest_read + $trial_margin} {
        continue
    }
    dict set read_arrival $key $moved
    dict set given_back $key $delay
    dict for {net entry} $groups {
        if {[lindex $entry 0] eq $key} {
            dict set groups $net [lreplace $entry 2 2 [expr {[lindex $entry 2] + $delay}]]
        }
    }
}

# Worst cases of a group and a read clock after their steps: a group as
# late and its slack as small as the measured buffer delays allow
proc group_late {net} {
    global groups steps capture_step_range
    lassign $capture_step_range low high
    set n [dict get $steps $net]
    return [expr {[lindex [dict get $groups $net] 1] + $n * ($n >= 0 ? $high : $low)}]
}

proc group_slack {net} {
    global groups steps read_steps capture_step_range read_step_range
    lassign $capture_step_range low high
    set n [dict get $steps $net]
    set key [lindex [dict get $groups $net] 0]
    return [expr {[lindex [dict get $groups $net] 2] + $n * ($n >= 0 ? $low : $high)
                  - [dict get $read_steps $key] * [lindex $read_step_range 1]}]
}

proc read_ceiling {} {
    global read_arrival read_steps read_step_range sram_read_lead
    set earliest ""
    dict for {key arrival} $read_arrival {
        set moved [expr {$arrival + [dict get $read_steps $key] * [lindex $read_step_range 0]}]
        if {$earliest eq "" || $moved < [lindex $earliest 1]} {
            set earliest [list $key $moved]
        }
    }
    return [list [lindex $earliest 0] [expr {[lindex $earliest 1] + $sram_read_lead}]]
}

# Skew: latest sinks against the earliest read clock
for {set round 0} {$round < 4} {incr round} {
    set unresolved {}
    lassign [read_ceiling] earliest ceiling
    set over 0
    dict for {net entry} $groups {
        if {[group_late $net] <= $ceiling} {
            continue
        }
        set available [llength [capture_delay_buffers $net]]
        if {[dict get $steps $net] > -$available} {
            dict incr steps $net -1
            if {[group_late $net] <= $ceiling && [group_slack $net] >= $eco_setup_margin} {
                continue
            }
            dict incr steps $net
        }
        incr over
        dict set unresolved $net [format "%.3f ns, slack %.3f ns" [group_late $net] [group_slack $net]]
    }
    if {$over == 0 && $others <= $ceiling} {
        break
    }
    if {[dict exists $given_back $earliest]} {
        break
    }
    dict incr read_steps $earliest
    set fits 1
    dict for {net entry} $groups {
        if {[lindex $entry 0] eq $earliest && [group_slack $net] < $eco_setup_margin} {
            set fits 0
        }
    }
    if {!$fits} {
        dict incr read_steps $earliest -1
        break
    }
}

# Setup of capture groups under the ceiling. Where the worst-case step
# would pass the ceiling, a delay buffer of each size is tried in place and
# judged by the arrival and slack that it gives, with a few picoseconds in
# hand, and the size that fits with the most setup is kept.
proc trial_step {net ceiling} {
    global capture_clock_buffer capture_clock_fine_cells trial_margin
    set best ""
    foreach master [lsort -unique [concat [list $capture_clock_buffer] $capture_clock_fine_cells]] {
        lassign [trial_buffer $net $master] late slack band
        set late [expr {max($late, $band)}]
        if {$best eq "" || ($late <= $ceiling - $trial_margin
                && ([lindex $best 1] > $ceiling - $trial_margin || $slack > [lindex $best 2]))} {
            set best [list $master $late $slack]
        }
    }
    return $best
}

proc trial_buffer {net master} {
    global groups
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set names [lindex [dict get $groups $net] 3]
    set x 0.0
    set y 0.0
    foreach name $names {
        set box [[[$block findInst $name] findITerm CLK] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $names]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $names]}]
    }
    set buffer [insert_buffer -buffer_cell $master -load_pins [lmap name $names {sta::find_pin $name/CLK}] \
        -location [list $x $y] -buffer_name capture_clock_trial -net_name capture_clock_trial]
    set late ""
    set slack ""
    foreach name $names {
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        set pin_slack [get_property [get_pins $name/D] slack_max]
        set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
        set slack [expr {$slack eq "" ? $pin_slack : min($slack, $pin_slack)}]
    }
    set band [register_bound lnk_clk latest]
    set output [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    foreach name $names {
        set iterm [[$block findInst $name] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    return [list $late $slack $band]
}

# A group that the ceiling stops raises it, where it can, by stepping the
# earliest read clock later within that slice's own captures' setup
set step_masters {}
for {set round 0} {$round < 4} {incr round} {
    lassign [read_ceiling] earliest ceiling
    set stopped {}
    dict for {net entry} $groups {
        if {[group_slack $net] >= $eco_setup_margin} {
            continue
        }
        dict incr steps $net
        if {[group_late $net] <= $ceiling} {
            continue
        }
        dict incr steps $net -1
        if {[dict get $steps $net] == 0 && [dict get $read_steps [lindex $entry 0]] == 0} {
            lassign [trial_step $net $ceiling] master late slack
            if {$late <= $ceiling - $trial_margin && $slack >= $eco_setup_margin + $trial_margin} {
                dict incr steps $net
                if {$master ne $capture_clock_buffer} {
                    dict set step_masters $net $master
                }
                continue
            }
        }
        lappend stopped $net
    }
    if {[llength $stopped] == 0} {
        break
    }
    if {[dict exists $given_back $earliest]} {
        break
    }
    dict incr read_steps $earliest
    set fits 1
    dict for {net entry} $groups {
        if {[lindex $entry 0] eq $earliest && [group_slack $net] < $eco_setup_margin} {
            set fits 0
        }
    }
    if {!$fits} {
        dict incr read_steps $earliest -1
        break
    }
}
# Fine trim of a group that the ceiling stops: the buffer that drives its
# leaf net takes the size that leaves the group the most setup within the
# ceiling, where that net clocks the group's registers alone. A step of
# sizes is a few tens of picoseconds where a delay buffer is 0.10 ns.
set sized {}
foreach net $stopped {
    lassign [dict get $groups $net] key latest worst names
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$driver eq "" || $sinks != [llength $names] || [dict get $steps $net] != 0
            || [[$driver getMaster] getName] ni $capture_clock_fine_cells} {
        dict set unresolved $net [format "%.3f ns, slack %.3f ns, setup" [group_late $net] [group_slack $net]]
        continue
    }
    set original [[$driver getMaster] getName]
    set best [list $original $worst]
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set width [[$driver getMaster] getWidth]
    foreach master $capture_clock_fine_cells {
        # no wider than the cell in place, which legalization would move
        if {[[[ord::get_db] findMaster $master] getWidth] > $width} {
            continue
        }
        replace_cell [$driver getName] $master
        set late ""
        set slack ""
        foreach name $names {
            set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
            set pin_slack [get_property [get_pins $name/D] slack_max]
            set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
            set slack [expr {$slack eq "" ? $pin_slack : min($slack, $pin_slack)}]
        }
        if {$late <= $ceiling - $trial_margin && $slack > [lindex $best 1]
                && [register_bound lnk_clk latest] <= $ceiling - $trial_margin} {
            set best [list $master $slack]
        }
    }
    # kept in place, so that the next group's trial sees its load
    replace_cell [$driver getName] [lindex $best 0]
    $driver setDoNotTouch $held
    if {[lindex $best 0] ne $original} {
        lappend resizes [list [$driver getName] {*}$best]
        dict set sized $net [lindex $best 1]
    }
    if {[lindex $best 1] < $eco_setup_margin} {
        dict set unresolved $net [format "%.3f ns, slack %.3f ns, setup, sized %s" [group_late $net] \
            [lindex $best 1] [lindex $best 0]]
    }
}

# Fine trim: where a slice still misses setup with no step planned, its
# read clock's own delay buffer takes the size that leaves its captures
# the most setup within the ceiling, judged on the routed wires
dict for {key inst_name} $read_pin {
    set planned [expr {[dict get $read_steps $key] != 0 || [dict exists $given_back $key]
                       || [dict exists $equalized $key]}]
    set worst ""
    dict for {net entry} $groups {
        if {[lindex $entry 0] ne $key} {
            continue
        }
        if {[dict get $steps $net] != 0} {
            set planned 1
        }
        set slack [lindex $entry 2]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
    if {$planned || $worst eq "" || $worst >= $eco_setup_margin} {
        continue
    }
    set buffers [pin_delay_buffers [[$block findInst $inst_name] findITerm B_CLK]]
    if {[llength $buffers] == 0} {
        continue
    }
    set buffer [lindex $buffers 0]
    set original [[$buffer getMaster] getName]
    set best [list $original $worst]
    $buffer setDoNotTouch 0
    foreach master $sram_clock_fine_cells {
        replace_cell [$buffer getName] $master
        set arrival [get_property [get_pins $inst_name/B_CLK] arrival_max_rise]
        set earliest $arrival
        dict for {other arrival_other} $read_arrival {
            if {$other ne $key} {
                set earliest [expr {min($earliest, $arrival_other)}]
            }
        }
        set fits [expr {$others <= $earliest + $sram_read_lead}]
        set slack ""
        dict for {net entry} $groups {
            if {[group_late $net] > $earliest + $sram_read_lead} {
                set fits 0
            }
            if {[lindex $entry 0] eq $key} {
                foreach name [lindex $entry 3] {
                    set pin_slack [get_property [get_pins $name/D] slack_max]
                    set slack [expr {$slack eq "" ? $pin_slack : min($slack, $pin_slack)}]
                }
            }
        }
        if {$fits && $slack > [lindex $best 1]} {
            set best [list $master $slack]
        }
    }
    replace_cell [$buffer getName] $original
    $buffer setDoNotTouch 1
    if {[lindex $best 0] ne $original} {
        lappend resizes [list [$buffer getName] [lindex $best 0] [lindex $best 1]]
    }
}
set resize_file [open $reports/resize.rpt w]
foreach resize $resizes {
    puts $resize_file [format "%s %s %.3f" {*}$resize]
}
close $resize_file

set clock_trims {}
set trim_file [open $reports/sram_clocks.rpt w]
puts $trim_file [format "band end %.3f ns, others %.3f ns, read lead %.3f ns, trim round" $band_end $others $sram_read_lead]
puts $trim_file [format "%-40s %6s %6s  %s" pin routed target steps]
dict for {key inst_name} $read_pin {
    set routed [dict get $read_clock $key]
    set moved [expr {[dict get $read_arrival $key] + [dict get $read_steps $key] * [lindex $read_step_range 0]}]
    set count [expr {[dict get $read_steps $key] - [dict exists $given_back $key]}]
    lappend clock_trims [list $inst_name B_CLK $count]
    puts $trim_file [format "%-40s %6.3f %6.3f  %+d" $inst_name/B_CLK $routed $moved $count]
}
dict for {net text} $unresolved {
    puts $trim_file "over the ceiling: [$net getName] at $text"
}
close $trim_file
puts [read [open $reports/sram_clocks.rpt]]

set kept {}
dict for {net entry} $groups {
    lassign $entry key latest worst names
    if {[dict get $steps $net] != 0} {
        dict set kept $net [list [dict get $steps $net] $names]
    }
}
set groups $kept

}

set master_file [open $reports/capture_masters.rpt w]
if {[info exists step_masters]} {
    dict for {net master} $step_masters {
        if {[dict exists $groups $net]} {
            puts $master_file "[lindex [dict get $groups $net] 1 0] $master"
        }
    }
}
close $master_file

set capture_file [open $reports/capture_clocks.rpt w]
puts $capture_file [format "capture lead %.2f ns, step %.2f ns, ceiling %.3f ns" $capture_lead $capture_clock_step $ceiling]
dict for {net entry} $groups {
    lassign $entry steps names
    puts $capture_file "[$net getName] $steps [join $names]"
}
close $capture_file
puts [read [open $reports/capture_clocks.rpt]]
