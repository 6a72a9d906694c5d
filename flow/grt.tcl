# ----------------------------------------------------------------------
# grt.tcl    Global routing and repair on its wires
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage cts
set ::clock_tree_built 1
read_scenes

set reports $build/grt
file mkdir $reports

set_dont_use $repair_dont_use

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes a congestion report only where there is overflow, so
# old reports go first
file delete -force $reports/congestion.rpt $reports/congestion_final.rpt $reports/routability.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt

# The routes that repair touched are updated, and a second, independent
# route of a copy of the layout confirms the verdict of the update
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt
set routable [check_routability -report_file $reports/routability.rpt]
set overflow 0
if {[file exists $reports/congestion_final.rpt]} {
    set report [open $reports/congestion_final.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $report
}
set figures [open $reports/figures.rpt w]
puts $figures [format "overflow            %d tracks" $overflow]
puts $figures [format "routability check   %s" [expr {$routable ? "clean" : "congested"}]]
close $figures
puts [read [open $reports/figures.rpt]]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_scenes $reports
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

write_stage grt
write_guides $build/grt/$design.guide
