rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/status_snapshot_tx.sv
rtl/status_snapshot_rx.sv
tests/unit/status_snapshot_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
