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

set west_ports {}
foreach port [get_ports {pix_clk pix_data* pix_valid pix_sol pix_sof pix_eof}] {
    lappend west_ports [get_name $port]
}
set south_ports {}
foreach port [get_ports {pix_rst_n lnk_rst_n lnk_stop_* ring_* scan_*}] {
    lappend south_ports [get_name $port]
}
set_io_pin_constraint -pin_names $west_ports -region left:[format %.2f $column_y]-[format %.2f [expr {$column_y + $column_h}]]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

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
