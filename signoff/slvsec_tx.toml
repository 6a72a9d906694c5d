# ----------------------------------------------------------------------
# slvsec_tx.toml    Sign-off of the 2.3 Gb/s grade, lnk_clk at 115 MHz
# ----------------------------------------------------------------------

include = ["signoff/slvsec_tx.limits.toml", "signoff/slvsec_tx.design.toml"]
design  = "design.json"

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

# Release 2.1's 40.67 mW on the workload less the four lane gates that the
# power budget of run 027 takes (parity A, parity B, the FIFO store by
# pair of entries, the RS remainders), 4.03 mW in sign-off's reading, of
# which the 0.40 mW of hold multiplexers that synthesis would drop is left
# out as unmeasured (design review G1). Set before release 2.2's layout
# and not moved after its outcome.
[[goal]]
figure = "power_mw"
max    = 37.04
