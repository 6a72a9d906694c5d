# ----------------------------------------------------------------------
# slvsec_tx-1k.toml    Sign-off of derivative 1K, three 1024x32 SRAMs
# ----------------------------------------------------------------------

include = ["signoff/slvsec_tx-1k.limits.toml", "signoff/slvsec_tx.design.toml"]
design  = "design-1k.json"
name    = "slvsec_tx-1k"

# The derivative's layout build folder; -D flow=FOLDER judges another build
[vars]
flow = "build/flow-1k"

[files]
synth = "$flow/synth/slvsec_tx.v"
def   = "$flow/final/slvsec_tx.def"
gds   = "$flow/final/slvsec_tx.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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
# Outline
# ----------------------------------------------------------------------

# Fixed at the derivative's RTL freeze: core 1,247.04 x 1,995.84 um in a
# 10 um margin, 52% utilization at a core height of 1.6 times its width,
# die 1,267.20 x 2,018.52 um
[[goal]]
figure = "die_area_um2"
min    = 2557750
max    = 2558000

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
