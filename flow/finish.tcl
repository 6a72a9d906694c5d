# ----------------------------------------------------------------------
# finish.tcl    Fill, final database and GDS
# ----------------------------------------------------------------------

source flow/settings.tcl

# The last trim round, or the stage that FLOW_FINISH_FROM names
set finish_from [expr {[info exists env(FLOW_FINISH_FROM)] ? $env(FLOW_FINISH_FROM) : "retrim"}]
read_stage $finish_from

set reports $build/final
file mkdir $reports

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/placement.rpt
global_connect

write_stage final
write_verilog $build/final/$design.v

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

set klayout [expr {[info exists env(KLAYOUT)] ? $env(KLAYOUT) : "klayout"}]
exec $klayout -zz -r flow/merge_gds.py \
    -rd def_file=$build/final/$design.def \
    -rd gds_file=$build/final/$design.gds \
    -rd tech_file=$platform/sg13g2.lyt \
    -rd map_file=$platform/sg13g2.map \
    -rd lef_files=[join [list $tech_lef $cell_lef $sram_lef]] \
    -rd gds_libraries=[join [list $platform/gds/sg13g2_stdcell.gds $sram_dir/gds/$macro.gds]] \
    -rd top=$design >@ stdout 2>@ stderr
