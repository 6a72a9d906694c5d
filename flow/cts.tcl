# ----------------------------------------------------------------------
# cts.tcl    Clock trees and timing repair
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage place

set reports $build/cts
file mkdir $reports

read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so clusters of
# eight sinks at most
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

# Port budgets count from the mean arrival at the registers, which the
# constraints only give once the tree is built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_worst_slack -max > $reports/wns.rpt
report_worst_slack -min >> $reports/wns.rpt
report_tns > $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

write_stage cts
