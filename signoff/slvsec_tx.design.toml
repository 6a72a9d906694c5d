# ----------------------------------------------------------------------
# slvsec_tx.design.toml    Checks common to every grade, release and derivative
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after the floorplan, and scan_out is tied low in the RTL until then"

# ----------------------------------------------------------------------
# Resets and asynchronous inputs
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "lnk_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted at once and released through the two-flop synchronizer of its domain, and pix_rst_n and lnk_rst_n are also sampled together on lnk_clk for the buffer clear"

[[crossing]]
scheme = "synchroniser"
from   = ["lnk_stop_req"]
modes  = ["func"]
reason = "clock stop request from outside, taken into lnk_clk by a two-flop synchronizer"

# ----------------------------------------------------------------------
# Line buffer handoff, pix_clk and lnk_clk
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_write_unit.wr_ptr*", "u_read_handoff.rd_ptr*"]
reason = "two-bit Gray line pointers, one bit changes a line"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read_handoff.clear_req*", "u_write_unit.clear_ack*"]
reason = "request and acknowledge levels of the buffer clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_write_unit.line_writing"]
reason = "level that is high while a line is being written, taken by the clock stop acknowledge through a two-flop synchronizer and two delay registers"

[[crossing]]
scheme = "qualified"
from   = ["u_write_unit.meta_bank*"]
reason = "bank metadata is loaded at the commit with the write pointer and read only while the synchronized pointer shows its line ready"

[[crossing]]
scheme = "qualified"
from   = ["u_write_unit.clear_taken*"]
reason = "loaded with the clear acknowledge and read only while the synchronized acknowledge is high"

# ----------------------------------------------------------------------
# Register ring to the pixel and link domains
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_ctrl.u_pix_push.req*", "u_ring_ctrl.u_lnk_push.req*", "u_pix_config.ack*", "u_lnk_config.ack*"]
reason = "request and acknowledge levels of the configuration push"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_ctrl.u_pix_push.flush*", "u_ring_ctrl.u_lnk_push.flush*", "u_pix_config.u_flush_sync.stage2*", "u_lnk_config.u_flush_sync.stage2*"]
reason = "flush level after a ring reset and its answer, each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_ctrl.u_pix_push.data*", "u_ring_ctrl.u_lnk_push.data*"]
reason = "push register, held from before the request until the acknowledge is seen, and loaded into the shadow by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_ctrl.u_pix_snapshot.req*", "u_ring_ctrl.u_lnk_snapshot.req*", "u_pix_status.ack*", "u_lnk_status.ack*"]
reason = "request and acknowledge toggles of the status snapshot"

[[crossing]]
scheme = "other"
from   = ["u_ring_reset_sync.release_stage*"]
to     = ["u_pix_status.ack*", "u_pix_status.u_req_sync.stage*", "u_lnk_status.ack*", "u_lnk_status.u_req_sync.stage*"]
modes  = ["func"]
reason = "the snapshot loop is cleared only while the ring and the source are in reset together; a ring release then meets an acknowledge held by the source's own reset and a cleared first stage, so only the first stage can sample a change, and the constraints bound it to one source period"

[[crossing]]
scheme = "other"
from   = ["u_pix_reset_sync.release_stage*", "u_lnk_reset_sync.release_stage*"]
to     = ["u_ring_ctrl.u_pix_snapshot.req*", "u_ring_ctrl.u_pix_snapshot.u_ack_sync.stage*", "u_ring_ctrl.u_lnk_snapshot.req*", "u_ring_ctrl.u_lnk_snapshot.u_ack_sync.stage*"]
modes  = ["func"]
reason = "the snapshot loop is cleared only while the ring and the source are in reset together; a source release then meets a request held by the ring's own reset and an acknowledge that stays low for two source edges, so no stage samples a change, and the constraints bound it to one source period"

[[crossing]]
scheme = "qualified"
from   = ["u_pix_status.hold*", "u_lnk_status.hold*"]
reason = "snapshot hold register, loaded before the acknowledge toggles and copied into the ring by the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read_handoff.clear_epoch*"]
reason = "level that is high while a buffer clear runs in the link domain, and the ring marks every field for a push at each of its edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read_handoff.clear_hold*", "u_ring_ctrl.hold_seen*"]
reason = "clear hold level, raised for each buffer clear and held until the ring returns it on epoch_taken, and that return"
