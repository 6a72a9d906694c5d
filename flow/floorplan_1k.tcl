# ----------------------------------------------------------------------
# floorplan_1k.tcl    Outline, SRAMs, keep-out and pins of derivative 1K
# ----------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Die at the origin, since rows snap to the row grid counted from there
set sites    [expr {round($core_width / $site_width)}]
set rows     [expr {round($core_width * $core_aspect / $row_height)}]
set core_w   [expr {$sites * $site_width}]
set core_h   [expr {$rows * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_w + $margin_x}] [expr {$core_h + $margin_y}]]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_w $die_h \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------

# The platform's pitches miss the cells' pin grid, which slows the router
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

set master [[ord::get_db] findMaster $macro]
set sram_w [expr {[$master getWidth] / double($dbu)}]
set sram_h [expr {[$master getHeight] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro} {
        if {![regexp {slice(\d)} [$inst getName] -> slice]} {
            error "cannot tell the slice of [$inst getName]"
        }
        dict set srams $slice $inst
    }
}
if {[dict size $srams] != 3} {
    error "expected 3 instances of $macro, found [dict size $srams]"
}

# Heights from south to north. Each SRAM edge falls on a row edge, so an
# SRAM takes whole rows and a channel the rest of its facing pair's rows.
set sram_rows    [expr {int(ceil($sram_h / $row_height))}]
set channel_rows [expr {round($sram_channel / $row_height)}]
set gap_rows     [expr {round($sram_gap / $row_height)}]
set column_rows  0
foreach item $sram_column {
    switch [lindex $item 0] {
        slice   {incr column_rows $sram_rows}
        channel {incr column_rows $channel_rows}
        gap     {incr column_rows $gap_rows}
    }
}
set column_h [expr {$column_rows * $row_height}]
set column_x [expr {$core_lx + [snap $sram_west $site_width]}]
set column_y [expr {$core_ly + round(($core_uy - $core_ly - $column_h) / 2.0 / $row_height) * $row_height}]
set column_ux [expr {$column_x + $sram_w}]

# A slice with its pins up (MX) sits on the bottom of its rows, and one
# with its pins down (R0) on the top, so both face their channel
set y $column_y
set channels {}
set gaps {}
foreach item $sram_column {
    lassign $item kind index orient
    switch $kind {
        slice {
            set inst [dict get $srams $index]
            set place_y [expr {$orient eq "MX" ? $y : $y + $sram_rows * $row_height - $sram_h}]
            place_macro -macro_name [$inst getName] -location [list $column_x $place_y] -orientation $orient -exact
            $inst setPlacementStatus FIRM
            puts [format "%-32s slice %d  %s  (%.2f, %.2f)" [$inst getName] $index $orient $column_x $place_y]
            set y [expr {$y + $sram_rows * $row_height}]
        }
        channel {
            set top [expr {$y + $channel_rows * $row_height}]
            dict set channels $index [list $y $top [lrange $item 1 end]]
            set y $top
        }
        gap {
            set top [expr {$y + $gap_rows * $row_height}]
            lappend gaps [list $y $top]
            set y $top
        }
    }
}

# Row pieces beside the SRAMs shorter than a few cells only trap repair buffers
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 10

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

# A sixth of the die's width, grown to whole sites and rows
set keepout_side [expr {$die_w / 6.0}]
set keepout_lx   [expr {$core_lx + floor(($die_w - $keepout_side - $core_lx) / $site_width) * $site_width}]
set keepout_ly   [expr {$core_ly + floor(($die_h - $keepout_side - $core_ly) / $row_height) * $row_height}]
set keepout_ux   $die_w
set keepout_uy   $die_h
puts [format "keep-out (%.2f, %.2f) to (%.2f, %.2f)" $keepout_lx $keepout_ly $keepout_ux $keepout_uy]

set keepout_box [list [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] \
                      [expr {round($keepout_ux * $dbu)}] [expr {round($keepout_uy * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# Rows end at the keep-out, so that neither cells nor rails enter it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set spacing [$row getSpacing]
    set keep [expr {([lindex $keepout_box 0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$keep > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $keep $spacing
    }
}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

source flow/regions.tcl

# Each channel holds its slices' write-data and capture registers at the
# SRAM pins, the west strip the rest of the write unit, so that write data
# enters the channels from the west and the read pipeline, which is free
# like the lanes, stays east of the column. The regions last until the end
# of placement. A channel's room ends one halo short of the SRAMs and of
# the gap.
proc slice_patterns {slice} {
    set patterns [list "u_buffer.capture_slice$slice*"]
    for {set bit [expr {32 * $slice}]} {$bit < 32 * $slice + 32} {incr bit} {
        lappend patterns [string cat {u_write_unit.sram_data\\\[} $bit {\\\]*}]
    }
    return $patterns
}

dict for {first span} $channels {
    lassign $span low high slices
    set channel [list $column_x [expr {$low + $sram_halo}] $column_ux [expr {$high - $sram_halo}]]
    make_region channel$first [list $channel] [concat {*}[lmap slice $slices {slice_patterns $slice}]]
}

make_region west [list [list $core_lx $core_ly [expr {$column_x - $sram_halo}] $core_uy]] {
    u_write_unit.*
}

# The gap belongs to no unit. A soft blockage keeps the placer's units out
# of it and leaves it to the trees and repairs.
foreach span $gaps {
    lassign $span low high
    set gap [odb::dbBlockage_create $block [expr {round($column_x * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($column_ux * $dbu)}] [expr {round($high * $dbu)}]]
    $gap setSoft
}

# The rows of the gap and the channels run on past the SRAMs' east edge,
# where the legalizer put read addresses half a site inside the column. A
# placement blockage of one halo along that edge keeps the east region's
# cells east of it.
set column_top [expr {$column_y + $column_h}]
odb::dbBlockage_create $block [expr {round(($column_ux - $sram_halo) * $dbu)}] [expr {round($column_y * $dbu)}] \
    [expr {round($column_ux * $dbu)}] [expr {round($column_top * $dbu)}]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every signal pin keeps the edge, layer and order of the reference table,
# at its place there scaled to this outline's edge
set reference [open $pin_reference]
set ref_die ""
set ref_pins {}
foreach line [split [read $reference] \n] {
    set fields [split $line ,]
    if {[lindex $fields 0] eq "DIEAREA"} {
        set ref_die [lrange $fields 2 5]
    } elseif {[llength $fields] == 13 && [lindex $fields 3] eq "SIGNAL"} {
        lappend ref_pins [list [lindex $fields 0] [lindex $fields 5] [lindex $fields 6] [lindex $fields 8]]
    }
}
close $reference
if {$ref_die eq "" || [llength $ref_pins] == 0} {
    error "no die area or signal pins in $pin_reference"
}
lassign $ref_die ref_lx ref_ly ref_ux ref_uy
set scale_x [expr {$die_w / ($ref_ux - $ref_lx)}]
set scale_y [expr {$die_h / ($ref_uy - $ref_ly)}]
puts [format "pins from %s scaled by %.4f in x and %.4f in y" $pin_reference $scale_x $scale_y]

foreach pin $ref_pins {
    lassign $pin name x y layer
    if {$x <= 1.0} {
        set location [list 0.5 [snap [expr {$y * $scale_y}] $track_pitch_y]]
    } elseif {$x >= $ref_ux - 1.0} {
        set location [list [expr {$die_w - 0.5}] [snap [expr {$y * $scale_y}] $track_pitch_y]]
    } elseif {$y <= 1.0} {
        set location [list [snap [expr {$x * $scale_x}] $site_width] 0.5]
    } else {
        error "reference pin $name lies on no west, east or south edge"
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary -location $location
}

# ----------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "unplaced pin [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced pins are not placed"
}

write_stage floorplan
