# ----------------------------------------------------------------------
# synth.tcl    Synthesis of slvsec_tx to SG13G2 cells
# ----------------------------------------------------------------------
#
# gatesyn tools/synth.tcl -files LIST -sdc FILE -out DIR [-threads N] [-macro NAME]

array set arg {-threads 4 -top slvsec_tx -macro RM_IHPSG13_2P_512x32_c2_bm_bist}
array set arg $argv

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro    $arg(-macro)

set_thread_count $arg(-threads)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# cells first, since the first Liberty sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$macro.lef

# Scan twins are put in by the layout flow, and every other flop has one.
# Clock gates come only from the wrapper, and delay cells are left for hold repair.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set files {}
set list [open $arg(-files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend files $line
    }
}
close $list

read_rtl -top $arg(-top) -include rtl {*}$files

# Registers stay one for one with the RTL, in their own polarity, so that
# the equivalence and register checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $arg(-sdc)

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

file mkdir $arg(-out)
synthesize -stages $arg(-out)/stages

write_netlist $arg(-out)/$arg(-top).v
write_register_record -flat $arg(-out)/registers.tsv

report_results             > $arg(-out)/results.rpt
report_cell_usage -flat    > $arg(-out)/cells.rpt
report_checks -path_count 20 > $arg(-out)/paths.rpt
report_check_types -violators > $arg(-out)/limits.rpt
report_self_check          > $arg(-out)/self_check.rpt
