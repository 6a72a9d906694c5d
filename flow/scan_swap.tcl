# ----------------------------------------------------------------------
# scan_swap.tcl    Flip-flops to their scan twins
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The scan twin has extra pins, so swapMaster refuses it: each flop is
# made anew under its own name and takes over the old connections.
# SCD stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set region   [$inst getRegion]
    odb::dbInst_destroy $inst

    set new [odb::dbInst_create $block [$db findMaster [dict get $twins $old_master]] $name]
    $new setLocation {*}$location
    $new setOrient $orient
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $new
    }
    incr swapped
}
puts "scan twins: $swapped flip-flops swapped"

set left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
        incr left
    }
}
if {$left > 0} {
    error "$left flip-flops have no scan twin"
}

write_stage scan
