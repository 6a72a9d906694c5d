# ----------------------------------------------------------------------
# sram_trim.tcl    SRAM read and capture clocks on the routed wires
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage route
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
read_spef $build/route/$design.spef

set reports $build/eco
file mkdir $reports
set block [ord::get_db_block]

# Registers of a clock, SRAMs aside, at their earliest or latest
proc register_bound {clock reference} {
    set bound ""
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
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

# Each read clock goes as early as the skew limit allows, the read lead
# before the latest register, without stepping over it. Capture registers
# then follow their SRAM by the capture lead where the skew limit lets
# them, with delay buffers of about one capture step each on their share
# of a leaf net.
set band_end [register_bound lnk_clk latest]
set target [expr {$band_end - $sram_read_lead}]
set clock_trims {}
set read_clock {}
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
            set steps [expr {int(ceil(($target - $arrival) / $sram_clock_step))}]
        } elseif {$arrival > $target + $sram_clock_step} {
            set available [llength [pin_delay_buffers [$inst findITerm $pin_name]]]
            set steps [expr {-min($available, int(floor(($arrival - $target) / $sram_clock_step)))}]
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
foreach net [dict keys $groups] {
    lassign [dict get $groups $net] steps latest names
    while {$steps > 0 && $latest + $steps * $capture_clock_step > $ceiling} {
        incr steps -1
    }
    if {$steps == 0} {
        dict unset groups $net
    } else {
        dict set groups $net [list $steps $names]
    }
}
set capture_file [open $reports/capture_clocks.rpt w]
puts $capture_file [format "capture lead %.2f ns, step %.2f ns, ceiling %.3f ns" $capture_lead $capture_clock_step $ceiling]
dict for {net entry} $groups {
    lassign $entry steps names
    puts $capture_file "[$net getName] $steps [join $names]"
}
close $capture_file
puts [read [open $reports/capture_clocks.rpt]]
