# ----------------------------------------------------------------------
# route.tcl    Antenna protection and detailed routing
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage grt
set ::clock_tree_built 1
read_scenes

set reports $build/route
file mkdir $reports

set_routing_layers -signal $signal_layers
read_guides $build/grt/$design.guide

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt
global_connect

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $reports/drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

check_antennas -report_file $reports/antenna.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_stage route
restore_cut_resistances
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/route/$design.spef
read_spef $build/route/$design.spef
report_scenes $reports
report_checks -path_delay max -group_path_count 5 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
