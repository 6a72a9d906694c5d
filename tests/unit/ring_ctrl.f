rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/cfg_push_tx.sv
rtl/cfg_push_rx.sv
rtl/status_snapshot_tx.sv
rtl/status_snapshot_rx.sv
rtl/ring_node.sv
rtl/ring_regs.sv
rtl/ring_ctrl.sv
tests/unit/ring_ctrl_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
