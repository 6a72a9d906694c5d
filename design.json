{
  "top": "slvsec_tx",
  "files": [
    "rtl/slvsec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/crc16_parallel.sv",
    "rtl/crc32_parallel.sv",
    "rtl/encoder_8b10b.sv",
    "rtl/rs_encoder.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane.sv",
    "rtl/packer.sv",
    "rtl/framer.sv",
    "rtl/read_controller.sv",
    "rtl/lnk_datapath.sv",
    "rtl/cfg_push_tx.sv",
    "rtl/status_snapshot_rx.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_ctrl.sv",
    "rtl/cfg_push_rx.sv",
    "rtl/status_snapshot_tx.sv",
    "rtl/line_buffer.sv",
    "rtl/write_unit.sv",
    "rtl/read_handoff.sv",
    "rtl/slvsec_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lnk_clk",  "period_ns": 8.6957, "target_ns": 8.6957},
    {"port": "pix_clk",  "period_ns": 10.0,   "target_ns": 10.0},
    {"port": "ring_clk", "period_ns": 40.0,   "target_ns": 40.0},
    {"port": "scan_clk", "period_ns": 40.0,   "target_ns": 40.0}
  ],
  "reset": {"port": "lnk_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pix_rst_n",  "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "slvsec_tx_tb",
    "files": ["tb/slvsec_tx_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modes +seed=1",
      "+test=stop_restart +seed=1",
      "+test=link_reset_full_rate +seed=1",
      "+test=resets +seed=1",
      "+test=clear +seed=1",
      "+test=markers +seed=1",
      "+test=review +seed=1",
      "+test=scan_capture +seed=1",
      "+test=lane_invert +seed=1",
      "+test=stop_at_commit +seed=7",
      "+test=reset_order +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slvsec_ref.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
