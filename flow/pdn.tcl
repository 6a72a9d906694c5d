# ----------------------------------------------------------------------
# pdn.tcl    Supply grid of cells and SRAMs
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage scan

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Sizes for at most 3 % static drop (36 mV) at an estimated 60 mW
# (50 mA), with every TopMetal1 strap a supply pin.  A rail of one net
# serves two rows, about 0.13 uA per um at 17 mA/mm2.  Straps 75.6 um
# apart (20 rows) leave each rail 38 um to its via stack, so 4.8 uA
# through about 22 ohm of stacked cuts and 0.31 ohm/um of rail, well
# under 1 mV.  The pitch is set by routing, not by drop: TopMetal1 at
# 2.2 um on 75.6 um takes 6 % of the layer.
set rail_width   0.44
set strap_pitch  75.6
set top_width    2.2
set top_offset   18.9

# No Metal5 straps over the cells.  Wherever one crosses a TopMetal1
# strap of the other net it cuts the rails' via stacks there, and the
# grid cannot be repaired.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $strap_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# Each SRAM draws its supply over upright Metal4 pins 17.7 um apart.
# Horizontal Metal5 straps every 37.8 um cross every pin five or six
# times, and join the TopMetal1 straps above.
set sram_m5_width  2.0
set sram_m5_pitch  37.8

define_pdn_grid -name sram -macro -cells $macro -halo $sram_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen


# ----------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------

foreach net $supply_nets {
    check_power_grid -net $net -floorplanning -error_file $build/pdn/$net.rpt
}

write_stage pdn
