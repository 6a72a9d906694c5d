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

# A net whose cells the antenna repair moved off their guides can come
# out of the router with no wire and no marker, so such nets are routed
# again in an incremental round and none may be left
proc unwired_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

set unwired [unwired_nets]
puts "[llength $unwired] nets without wires after detailed routing"
if {[llength $unwired] > 0} {
    global_route -start_incremental
    foreach net $unwired {
        set iterm [lindex [$net getITerms] 0]
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        [$iterm getInst] setDoNotTouch $held
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $reports/drc.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
    set unwired [unwired_nets]
    if {[llength $unwired] > 0} {
        error "[llength $unwired] nets without wires: [lmap net $unwired {$net getName}]"
    }
}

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
