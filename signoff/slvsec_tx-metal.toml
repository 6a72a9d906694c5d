# ----------------------------------------------------------------------
# slvsec_tx-metal.toml    Sign-off of release 1.3, the metal change
# ----------------------------------------------------------------------

include = ["signoff/slvsec_tx.limits.toml", "signoff/slvsec_tx.design.toml"]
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
vars = { LNK_PERIOD = "8.6957", LNK_UNCERTAINTY = "0.261" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { LNK_PERIOD = "8.6957", LNK_UNCERTAINTY = "0.261" }
