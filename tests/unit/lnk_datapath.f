rtl/slvsec_pkg.sv
rtl/encoder_8b10b.sv
rtl/rs_encoder.sv
rtl/crc16_parallel.sv
rtl/crc32_parallel.sv
rtl/lane_fifo.sv
rtl/lane.sv
rtl/read_controller.sv
rtl/packer.sv
rtl/framer.sv
rtl/lnk_datapath.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/encoder_8b10b_reference.sv
tests/unit/rs_encoder_reference.sv
tests/unit/lnk_datapath_tb.sv
