# ----------------------------------------------------------------------
# slvsec_tx-budget-140.toml    Release 1.3's layout timed at 140 MHz
# ----------------------------------------------------------------------

include = ["signoff/slvsec_tx-140.limits.toml", "signoff/slvsec_tx.design.toml"]
design  = "design-140.json"
name    = "slvsec_tx-budget-140"
# Release 1.3's layout, the metal change of the 1.2 layout, with the
# synthesis of its RTL
[vars]
eco  = "build/metal"
flow = "build/flow"

[files]
synth = "$eco/synth/slvsec_tx.v"
def   = "$eco/final/slvsec_tx.def"
gds   = "$eco/final/slvsec_tx.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { LNK_PERIOD = "7.1428", LNK_UNCERTAINTY = "0.215" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { LNK_PERIOD = "7.1428", LNK_UNCERTAINTY = "0.215" }
