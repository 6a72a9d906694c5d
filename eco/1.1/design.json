{
  "top": "slvsec_tx",
  "files": [
    "build/lane_invert/src/rtl/slvsec_pkg.sv",
    "build/lane_invert/src/rtl/clock_gate.sv",
    "build/lane_invert/src/rtl/clock_mux.sv",
    "build/lane_invert/src/rtl/sync_2ff.sv",
    "build/lane_invert/src/rtl/reset_sync.sv",
    "build/lane_invert/src/rtl/sram_2p_512x32.sv",
    "build/lane_invert/src/rtl/crc16_parallel.sv",
    "build/lane_invert/src/rtl/crc32_parallel.sv",
    "build/lane_invert/src/rtl/encoder_8b10b.sv",
    "build/lane_invert/src/rtl/rs_encoder.sv",
    "build/lane_invert/src/rtl/lane_fifo.sv",
    "build/lane_invert/src/rtl/lane.sv",
    "build/lane_invert/src/rtl/packer.sv",
    "build/lane_invert/src/rtl/framer.sv",
    "build/lane_invert/src/rtl/read_controller.sv",
    "build/lane_invert/src/rtl/lnk_datapath.sv",
    "build/lane_invert/src/rtl/cfg_push_tx.sv",
    "build/lane_invert/src/rtl/status_snapshot_rx.sv",
    "build/lane_invert/src/rtl/ring_node.sv",
    "build/lane_invert/src/rtl/ring_regs.sv",
    "build/lane_invert/src/rtl/ring_ctrl.sv",
    "build/lane_invert/src/rtl/cfg_push_rx.sv",
    "build/lane_invert/src/rtl/status_snapshot_tx.sv",
    "build/lane_invert/src/rtl/line_buffer.sv",
    "build/lane_invert/src/rtl/write_unit.sv",
    "build/lane_invert/src/rtl/read_handoff.sv",
    "build/lane_invert/src/rtl/slvsec_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lnk_clk",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "lnk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slvsec_tx_tb",
    "files": [
      "build/lane_invert/src/tb/slvsec_tx_tb.sv"
    ],
    "inc": [
      "build/lane_invert/src/tb"
    ],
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
      "+test=lane_invert +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slvsec_ref.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}