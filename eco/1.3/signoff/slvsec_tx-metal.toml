# ----------------------------------------------------------------------
# slvsec_tx-metal.toml    Sign-off of release 1.3, the metal change
# ----------------------------------------------------------------------

include = "signoff/slvsec_tx.limits.toml"
design  = "design.json"
name    = "slvsec_tx-metal"

# The change's build folder, the 1.2 base that it starts from, and the
# flow's synthesis of this checkout's RTL; -D eco=FOLDER judges another build
[vars]
eco  = "build/metal"
base = "build/releases/1.2/build/flow/final"
flow = "build/flow"

[files]
synth = "$flow/synth/slvsec_tx.v"
def   = "$eco/final/slvsec_tx.def"
gds   = "$eco/final/slvsec_tx.gds"

# ----------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------

# The routed 1.2 layout, rebuilt from its commit. The change reconnects
# pins in metal alone: every cell, SRAM, tap and fill cell keeps its place.
# The layers held here are those that the change leaves as 1.2 drew them,
# the power grid's TopVia1 and TopMetal1 and the die's TopMetal2. Metal1
# to Metal5 with their vias may differ: the new wires enter the cells'
# pins on Metal1 and run on Metal2 to Metal4, and some changed nets of 1.2
# ran partly on Metal5.
[frozen]
start  = "$base/slvsec_tx.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is release 1.2 changed in metal and vias only"

# ----------------------------------------------------------------------
# Change size
# ----------------------------------------------------------------------

# No cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change's own figure before routing is 28 nets with a changed pin or
# a new net, and the router may move a few neighbours to fit them
[[goal]]
figure = "nets_rerouted"
max    = 60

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
