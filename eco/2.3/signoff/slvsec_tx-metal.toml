# ----------------------------------------------------------------------
# slvsec_tx-metal.toml    Sign-off of release 2.3 at 115 MHz, the metal change
# ----------------------------------------------------------------------

include = ["signoff/slvsec_tx.limits.toml", "signoff/slvsec_tx.design.toml"]
design  = "design.json"
name    = "slvsec_tx-metal"

# The change's build folder, the 2.2 base that it starts from, and the
# flow's synthesis of this checkout's RTL; -D eco=FOLDER judges another build
[vars]
eco  = "build/metal"
base = "build/releases/2.2/build/flow/final"
flow = "build/flow"

[files]
synth = "$flow/synth/slvsec_tx.v"
def   = "$eco/final/slvsec_tx.def"
gds   = "$eco/final/slvsec_tx.gds"

# ----------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------

# The routed 2.2 layout, rebuilt from its commit. The change reconnects
# pins in metal alone: every cell, SRAM, tap and fill cell keeps its place.
# The layers held here are those that the change leaves as 2.2 drew it.
# Its wires run on Metal1 to Metal5 and Via1 to Via4, since the router
# climbs to Metal5 at five places where Metal4 is full above the ring.
[frozen]
start  = "$base/slvsec_tx.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.3 is release 2.2 changed in metal and vias only"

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

# The change's own count: the 20 nets with a changed pin or new, which
# the metal patch lists and the router routes again
[[goal]]
figure = "nets_rerouted"
max    = 20

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { LNK_PERIOD = "8.6957", LNK_UNCERTAINTY = "0.261" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { LNK_PERIOD = "8.6957", LNK_UNCERTAINTY = "0.261" }

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ----------------------------------------------------------------------
# Power goal
# ----------------------------------------------------------------------

# The change adds no cell and clears the push handshake only in a ring
# reset, so the workload's power may not rise above release 2.2's goal of its 115 MHz configuration, 37.04 mW, set before
# the change was made.
[[goal]]
figure = "power_mw"
max    = 37.04
