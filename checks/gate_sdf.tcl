# ----------------------------------------------------------------------
# gate_sdf.tcl    SDF of a final netlist at one corner
# ----------------------------------------------------------------------

source flow/settings.tcl

set netlist $env(GATE_NETLIST)
set spef    $env(GATE_SPEF)
set corner  $env(GATE_CORNER)
set sdf     $env(GATE_SDF)

# One corner a session. With both corners' libraries loaded, the delays
# of the first would be written for the second.
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]

# ----------------------------------------------------------------------
# Netlist and corner
# ----------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------
# Wires and delays
# ----------------------------------------------------------------------

read_spef $spef
report_parasitic_annotation

# The timer drops the arcs from a reset pin, but the ring reset's path
# through the synchronizer's reset is the one under test.
file mkdir [file dirname $sdf]
write_sdf -digits 4 -compute_unused_arcs $sdf
puts "wrote $sdf corner $corner from $spef"
