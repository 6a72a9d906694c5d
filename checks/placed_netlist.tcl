# ----------------------------------------------------------------------
# placed_netlist.tcl    Verilog netlist from a placed database
# ----------------------------------------------------------------------

read_db $env(NETLIST_DB)
write_verilog $env(NETLIST_OUT)
