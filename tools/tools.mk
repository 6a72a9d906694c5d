# ----------------------------------------------------------------------
# tools.mk    Commands of the synthesis, layout and check tools
# ----------------------------------------------------------------------

THREADS ?= 4

# The layout's own thread count, pinned, since multi-threaded placement and
# routing need not give the same result on another count
FLOW_THREADS := 8

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTHESIZE = gatesyn tools/synth.tcl -threads $(FLOW_THREADS)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

LAYOUT = laypnr -threads $(FLOW_THREADS) -no_init -no_splash -exit

# ----------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------

SIMULATE    = poppy sim
EQUIVALENCE = eqcheck

# A netlist starts from random register values, as at power-up: the
# buffer clear has no reset and stays unknown from an all-X start
SIMULATE_POWER_UP = -initreg random:1

# A netlist with the layout's delays: one corner's SDF on the design
# instance, with {side} min or max, and the cells' own timing checks with
# their negative limits. A violation turns the flop's output unknown, and
# every violation is listed in {report}. Runs with these options set
# SIMULATE_TIMED, which keeps the specify blocks.
SIMULATE_SDF = -sdf {side}:{scope}={sdf} +neg_tchk -tchk_xgen -tchk_report {report}

# The RTL from random register values, drawn by the run's seed in place of
# {seed}. The RTL's own assertions are left out there: those with $past
# fail on the first edge from such a start, before any reset has acted.
SIMULATE_RANDOM_START = --two-state=random:{seed} --two-state-module slvsec_tx --two-state-no-assert

# ----------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------

CHECK_EQUIVALENCE = THREADS=$(THREADS) tools/equivalence.sh

# The RTL against a release's RTL, register by register
CHECK_FOLD = THREADS=$(THREADS) tools/fold_equivalence.sh
