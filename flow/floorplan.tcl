# ----------------------------------------------------------------------
# floorplan.tcl    Outline, SRAM column, keep-out and pins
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
        lappend srams $inst
    }
}
if {[llength $srams] != 6} {
    error "expected 6 instances of $macro, found [llength $srams]"
}

# Pair pitch rounded to whole rows, so that every SRAM edge sits on a row edge
set pair_h      [snap [expr {2 * $sram_h + $sram_channel}] $row_height]
set pair_pitch  [snap [expr {$pair_h + $sram_gap}] $row_height]
set column_h    [expr {2 * $pair_pitch + $pair_h}]
set column_x    [expr {$core_lx + [snap $sram_west $site_width]}]
set column_y    [expr {$core_ly + [snap [expr {($core_uy - $core_ly - $column_h) / 2}] $row_height]}]

foreach inst $srams {
    set name [$inst getName]
    if {![regexp {bank\D*(\d)} $name -> bank] || ![regexp {slice\D*(\d)} $name -> slice]} {
        error "cannot tell bank and slice of $name"
    }
    set y [expr {$column_y + $slice * $pair_pitch}]
    if {$bank == 0} {
        set orient MX
    } else {
        set orient R0
        set y [expr {$y + $pair_h - $sram_h}]
    }
    place_macro -macro_name $name -location [list $column_x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-40s bank %d slice %d  %s  (%.2f, %.2f)" $name $bank $slice $orient $column_x $y]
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

# The placer keeps every other cell out of a region. The west strip holds
# the write unit and the channels hold the capture registers, so that the
# read pipeline, which is free like the lanes, stays east of the column.
# The regions last until the end of placement.
set column_ux [expr {$column_x + $sram_w}]
make_region west [list [list $core_lx $core_ly [expr {$column_x - $sram_halo}] $core_uy]] {
    u_write_unit.*
}

# One region a channel, so that a slice's capture registers cannot be
# placed in another slice's channel
for {set slice 0} {$slice < 3} {incr slice} {
    set pair_y [expr {$column_y + $slice * $pair_pitch}]
    set channel [list $column_x [expr {$pair_y + $sram_h + $sram_halo}] \
        $column_ux [expr {$pair_y + $pair_h - $sram_h - $sram_halo}]]
    make_region channel$slice [list $channel] [list "u_buffer.capture_bank*_slice$slice*"]
}

# The gaps between the pairs belong to no unit. Soft blockages keep the
# placer's units out of them and leave them to the trees and repairs.
for {set slice 0} {$slice < 2} {incr slice} {
    set gap_ly [expr {$column_y + $slice * $pair_pitch + $pair_h}]
    set gap [odb::dbBlockage_create $block [expr {round($column_x * $dbu)}] [expr {round($gap_ly * $dbu)}] \
        [expr {round($column_ux * $dbu)}] [expr {round(($gap_ly + $pair_pitch - $pair_h) * $dbu)}]]
    $gap setSoft
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set lane_ports [get_ports lane_word*]
set lanes      [expr {[llength $lane_ports] / 20}]

# Lane words in order up the east edge, lane 0 at the south and the last
# lane just below the keep-out, with the lane clock in the middle
set east_x   [expr {$die_w - 0.5}]
set east_lo  [expr {$column_y}]
set east_hi  [expr {$keepout_ly - 20.0}]
set east_n   [expr {20 * $lanes + 1}]
set step     [expr {($east_hi - $east_lo) / ($east_n - 1)}]
set slot     0
for {set bit 0} {$bit < 20 * $lanes} {incr bit} {
    if {$bit == 10 * $lanes} {
        place_pin -pin_name lnk_clk -layer $pin_layer_h -force_to_die_boundary \
            -location [list $east_x [snap [expr {$east_lo + $slot * $step}] $track_pitch_y]]
        incr slot
    }
    place_pin -pin_name "lane_word\[$bit\]" -layer $pin_layer_h -force_to_die_boundary \
        -location [list $east_x [snap [expr {$east_lo + $slot * $step}] $track_pitch_y]]
    incr slot
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Pixel bus in bit order up the west edge over the column's height, with
# pix_clk in the middle and the line and frame markers beside it
set west_pins [list {*}[bits pix_data 0 47] pix_valid pix_sol pix_clk pix_sof pix_eof {*}[bits pix_data 48 95]]
set west_x  0.5
set step    [expr {$column_h / ([llength $west_pins] - 1)}]
set slot    0
foreach pin $west_pins {
    place_pin -pin_name $pin -layer $pin_layer_h -force_to_die_boundary \
        -location [list $west_x [snap [expr {$column_y + $slot * $step}] $track_pitch_y]]
    incr slot
}

# South pins from west to east in groups by interface and domain: the
# pixel reset under the west strip, then from the column's east edge the
# link stop and reset, the ring and the scan ports
set south_y     0.5
set south_pitch 8.0
set group_gap   24.0
place_pin -pin_name pix_rst_n -layer $pin_layer_v -force_to_die_boundary \
    -location [list [snap [expr {($core_lx + $column_x) / 2}] $site_width] $south_y]

set south_groups [list \
    {lnk_rst_n lnk_stop_req lnk_stop_ack} \
    [list ring_clk ring_rst_n ring_in_valid {*}[bits ring_in_data 0 7] ring_out_valid {*}[bits ring_out_data 0 7]] \
    [list scan_clk scan_mode scan_en {*}[bits scan_in 0 7] {*}[bits scan_out 0 7]]]
set south_x [expr {$column_ux + $group_gap}]
foreach group $south_groups {
    foreach pin $group {
        place_pin -pin_name $pin -layer $pin_layer_v -force_to_die_boundary \
            -location [list [snap $south_x $site_width] $south_y]
        set south_x [expr {$south_x + $south_pitch}]
    }
    set south_x [expr {$south_x - $south_pitch + $group_gap}]
}
if {$south_x - $group_gap > $core_ux} {
    error "south pins run past the core's east edge"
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
