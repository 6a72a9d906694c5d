# ----------------------------------------------------------------------
# settings_1k.tcl    Layout settings of derivative 1K
# ----------------------------------------------------------------------

# Read after settings.tcl, whose values stand where this file sets none

set macro     RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_lef  $sram_dir/lef/$macro.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_dir/lib/${macro}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $sram_dir/lib/${macro}_fast_1p32V_m55C.lib]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Core width at RTL freeze, from the routed cell area of the trial outline
# (core 1,242.72 um wide). The keep-out side is (W + 20.16) / 6, less the
# margins inside the core.
#
#   routed cells, no fill or diodes             480,065 um2
#   three SRAMs, 685.49 x 385.37 um             792,502 um2
#   free core at 52 %                         2,447,244 um2
#   keep-out in the core (201.1 x 200.3)         40,292 um2
#   1.6 W^2 = 2,447,244 + 40,292             W = 1,246.9 um
#
# The width set is 1,247.2 um, built as 1,247.04 um in whole sites.
set core_width    1247.2

# SRAM column from south to north: a facing pair of slices 0 and 1 on
# one channel, and slice 2 alone with its pins down onto a channel of its
# own. A channel lists the slices whose registers it holds.
set sram_column {
    {slice 0 MX}
    {channel 0 1}
    {slice 1 R0}
    {gap}
    {channel 2}
    {slice 2 R0}
}

# Reference table whose pin places are scaled to the derivative's edges
set pin_reference checks/pins_1_0.csv

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The framer's CRC logic east of channel 0 overflowed six vertical gcell
# edges by one track in global routing at release 2.1's target density
# of 0.55, so placement spreads the cells a little more
set place_density 0.50

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# A spare flop's reset is held inactive by a tie cell of its own cluster,
# so that a change which takes the flop needs no tie net from elsewhere
set spare_tie_high_pins {RESET_B}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# One capture register set a slice, named by slice alone
set capture_pattern  {^u_buffer\.capture_slice}
set sram_key_pattern {slice\d}

# The 1024x32 read path has about half a nanosecond to spare at 115 MHz,
# so the read clocks lead by 0.15 ns less than release 2.1's. That leaves
# a tenth of the skew limit to sign-off's extraction, which reads the long
# clock wires up to 0.05 ns slower than the flow's.
set sram_clock_lead {
    lnk_clk  {latest   0.38 0.45}
    pix_clk  {earliest -0.40 0.20}
}
set sram_read_lead 0.45
set capture_lead   0.35

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# The SRAM read address and write data hold by 0.056 and 0.064 ns at the
# fast corner on sign-off's wires with 0.05 ns kept on the flow's
set eco_hold_margin 0.08
