# ----------------------------------------------------------------------
# slvsec_tx-budget-140.toml    Release 1.3's layout timed at 140 MHz
# ----------------------------------------------------------------------

include = ["signoff/slvsec_tx-140.limits.toml", "signoff/slvsec_tx.design.toml"]
design  = "design-140.json"
name    = "slvsec_tx-budget-140"
# Release 1.3's layout as make release-1.3 builds it from its commit, the
# metal change of the 1.2 layout, with its final netlist
[vars]
eco = "build/releases/1.3/build/metal"

[files]
synth = "$eco/final/slvsec_tx.v"
def   = "$eco/final/slvsec_tx.def"
gds   = "$eco/final/slvsec_tx.gds"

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
vars = { LNK_PERIOD = "7.1428", LNK_UNCERTAINTY = "0.215" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { LNK_PERIOD = "7.1428", LNK_UNCERTAINTY = "0.215" }

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload,period_ns=7.1428"
mode     = "func"
