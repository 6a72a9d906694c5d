# ----------------------------------------------------------------------
# slvsec_tx-140.toml    Sign-off of the 2.8 Gb/s grade, lnk_clk at 140 MHz
# ----------------------------------------------------------------------

include = ["signoff/slvsec_tx-140.limits.toml", "signoff/slvsec_tx.design.toml"]
design  = "design-140.json"

# The layout flow's build folder; -D flow=FOLDER judges another build
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/slvsec_tx.v"
def   = "$flow/final/slvsec_tx.def"
gds   = "$flow/final/slvsec_tx.gds"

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

# ----------------------------------------------------------------------
# Power goal
# ----------------------------------------------------------------------

# Release 2.1's 42.53 mW on the workload less the four lane gates that the
# power budget of run 027 takes (parity A, parity B, the FIFO store by
# pair of entries, the RS remainders), 4.11 mW in sign-off's reading, of
# which the 0.40 mW of hold multiplexers that synthesis would drop is left
# out as unmeasured (design review G1). Set before release 2.2's layout
# and not moved after its outcome.
[[goal]]
figure = "power_mw"
max    = 38.82
