# ----------------------------------------------------------------------
# off_chain.toml    Functional registers of release 2.1 off the chains
# ----------------------------------------------------------------------

# Spare flops that the metal change took are functional registers that no
# scan chain reaches, since the change leaves the chains as the 2.0 base
# stitched them. The floorplan check of the change's layout takes this list.
[[off_chain]]
names  = ["spare_42_flop_0", "spare_17_flop_0", "spare_62_flop_0", "spare_57_flop_0"]
reason = "the synchronizer and delay of line_writing for the clock stop acknowledge"
