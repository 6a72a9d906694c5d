# ----------------------------------------------------------------------
# slvsec_tx-lane_invert.toml    Sign-off of the lane inversion ECO
# ----------------------------------------------------------------------

include = "signoff/slvsec_tx.limits.toml"
design  = "eco/design.json"

# The ECO's build folder; -D eco=FOLDER judges another build
[vars]
eco = "build/lane_invert"

[files]
synth = "$eco/synth/slvsec_tx.v"
def   = "$eco/final/slvsec_tx.def"
gds   = "$eco/final/slvsec_tx.gds"

# ----------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------

# The routed 1.0 layout. The patch adds cells and rewires pins, so the
# logic and the wiring may change, and nothing of 1.0 may move.
[frozen]
start  = "build/flow/final/slvsec_tx.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_19929_", "_19930_", "_19931_", "_19932_", "_19935_", "_19936_",
    "_19937_", "_19938_", "_19939_", "_19940_", "_19941_", "_19942_",
    "_19943_", "_19944_", "_19945_", "_19946_", "_19947_", "_19948_",
    "_19949_", "_19951_", "_19952_", "_19953_", "_19955_", "_19956_",
]
reason = "the 24 cells of the 1.0 read multiplexer for CONFIG bits [23:16] (shift[16] to shift[23] of the ring node) are removed, because the patch builds those bits anew with lane_invert and the old cells are left without a load"

# ----------------------------------------------------------------------
# Patch size
# ----------------------------------------------------------------------

# The patch's own figures before layout: 341 cells from the cone copy
# (160 lane XORs, 32 registers, 24 ties, 8 scan masks, 117 others), four
# fanout buffers for each of the eight 21-load lane polarity nets and a few
# for start nets at their fanout limit (37 in the patch stage), and up to
# 100 for the margin repair of the link idle logic (18 in the patch stage)
[[goal]]
figure = "cells_added"
max    = 480

# Every net on a pin of a new cell or of a rewired endpoint (661 in the
# patch stage's count), and the router's touch-ups of neighbours
[[goal]]
figure = "nets_rerouted"
max    = 900

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
scheme = "qualified"
from   = ["u_ring_ctrl.u_pix_push.data*", "u_ring_ctrl.u_lnk_push.data*"]
reason = "push register, held from before the request until the acknowledge is seen, and loaded into the shadow by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_ctrl.u_pix_snapshot.req*", "u_ring_ctrl.u_lnk_snapshot.req*", "u_pix_status.ack*", "u_lnk_status.ack*"]
reason = "request and acknowledge toggles of the status snapshot"

[[crossing]]
scheme = "qualified"
from   = ["u_pix_status.hold*", "u_lnk_status.hold*"]
reason = "snapshot hold register, loaded before the acknowledge toggles and copied into the ring by the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read_handoff.clear_epoch*"]
reason = "level that is high while a buffer clear runs in the link domain, and the ring marks every field for a push at each of its edges"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
