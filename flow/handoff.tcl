# ----------------------------------------------------------------------
# handoff.tcl    Abstract, netlist, parasitics and timing views
# ----------------------------------------------------------------------

source flow/settings.tcl

set views  $build/handoff
set corner [expr {[info exists env(HANDOFF_CORNER)] ? $env(HANDOFF_CORNER) : "layout"}]
file mkdir $views

# ----------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------

if {$corner eq "layout"} {
    read_db $build/final/$design.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $views/$design.spef
    exit
}

# ----------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The SDC is read without its driving cell, which names
# the slow library and would count into every arc.
set libs [dict get [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${macro}_slow_1p08V_125C.lib] \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib  $sram_dir/lib/${macro}_typ_1p20V_25C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${macro}_fast_1p32V_m55C.lib]] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $build/final/$design.odb
read_spef $views/$design.spef

set source [open $sdc]
set view_sdc $views/func_$corner.sdc
set sink [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $sink $line
    }
}
close $source
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
