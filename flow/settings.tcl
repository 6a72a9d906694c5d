# ----------------------------------------------------------------------
# settings.tcl    Layout settings of slvsec_tx by stage
# ----------------------------------------------------------------------

set design   slvsec_tx
set macro    RM_IHPSG13_2P_512x32_c2_bm_bist
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set build   [expr {[info exists env(FLOW_BUILD)] ? $env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists env(FLOW_NETLIST)] ? $env(FLOW_NETLIST) : "$build/synth/$design.v"}]
set sdc     [expr {[info exists env(FLOW_SDC)] ? $env(FLOW_SDC) : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists env(FLOW_SHIFT_SDC)] ? $env(FLOW_SHIFT_SDC) : "constraints/shift.sdc"}]

set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $platform/lef/sg13g2_stdcell.lef
set sram_lef  $sram_dir/lef/$macro.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_dir/lib/${macro}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $sram_dir/lib/${macro}_fast_1p32V_m55C.lib]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Core width at RTL freeze, from the routed area of the 1,334 um outline.
# The keep-out side is (W + 20.16) / 6, less the margins inside the core.
#
#   routed cells, no fill or diodes           479,898 um2
#   six SRAMs                                 903,901 um2
#   free core at 52 %                       2,661,152 um2
#   keep-out in the core (209.9 x 208.7)       43,802 um2
#   1.6 W^2 = 2,661,152 + 43,802           W = 1,300.2 um
#
# The margin of 10 um grows to whole sites and rows (10.08 and 11.34 um).
set core_width    1300.0
set core_aspect   1.6
set core_margin   10.0
set site_width    0.48
set row_height    3.78

# SRAM column: 140 um of west strip, three facing pairs
set sram_west     140.0
set sram_channel  120.0
set sram_gap      60.0
set sram_halo     5.0

# Signal layers and the cells' own track grid
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_h   Metal3
set pin_layer_v   Metal2

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set supply_nets   {VDD VSS}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains   8
set scan_seam_cell sg13g2_and2_1

# First stages of the two-flop synchronizers and reset synchronizers
# Names as the database holds them, with escaped brackets and bus bits
set first_stage_pattern {(^|\.)(stage1|release_stage\\?\[0\\?\]|sample_stage\\?\[0\\?\])(\\?\[[0-9]+\\?\])?(\$|$)}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density 0.55
set place_seed    1
set routing_adjustment 0.3

# Spare cells for metal-only changes, one of each kind a cluster. Every
# standard cell must lie within the pitch of each kind (Manhattan), and the
# sites are chosen to a smaller radius, which leaves 30 um to the legalizer
# and to the buffers that later stages add where no logic was. The cover
# takes the paths of the port buffers as well as the cells, since the tree
# stage's repair moves those buffers along them.
set spare_kinds {
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv   sg13g2_inv_1
    xor2  sg13g2_xor2_1
    mux2  sg13g2_mux2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    buf   sg13g2_buf_1
    flop  sg13g2_sdfrbpq_1
}
set spare_pitch      250.0
set spare_radius     220.0

# A fix of about 20 gates and 4 flops in a unit finds them within the
# pitch of the unit's median cell, the flops on the unit's clock. Patterns
# are regular expressions on the names without the database's escapes.
set spare_unit_gates 20
set spare_unit_flops 4
set spare_units {
    write_unit    {^u_write_unit\.}                          pix_clk
    channels      {^u_buffer\.}                              lnk_clk
    read_pipeline {^u_lnk_datapath\.u_(read|pack|frame)\.}   lnk_clk
    lane_0        {^u_lnk_datapath\.g_lane\[0\]\.}           lnk_clk
    lane_1        {^u_lnk_datapath\.g_lane\[1\]\.}           lnk_clk
    lane_2        {^u_lnk_datapath\.g_lane\[2\]\.}           lnk_clk
    lane_3        {^u_lnk_datapath\.g_lane\[3\]\.}           lnk_clk
    lane_4        {^u_lnk_datapath\.g_lane\[4\]\.}           lnk_clk
    lane_5        {^u_lnk_datapath\.g_lane\[5\]\.}           lnk_clk
    lane_6        {^u_lnk_datapath\.g_lane\[6\]\.}           lnk_clk
    lane_7        {^u_lnk_datapath\.g_lane\[7\]\.}           lnk_clk
    ring          {^u_ring_ctrl\.}                           ring_clk
}
set spare_tie        sg13g2_tielo
set spare_tie_fanout 8

# Input pins of the spares that a tie-high cell of the cluster holds
set spare_tie_high      sg13g2_tiehi
set spare_tie_high_pins {RESET_B}

# Release trees of the reset nets, built by location before repair
set reset_buffer     sg13g2_buf_8
set reset_root_buffer sg13g2_buf_8
set reset_hold_span  300.0
set reset_fanout     8

# Clock gates come only from the RTL, and the set-and-reset scan flop has
# no plain twin
set repair_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 60

# Without a skew bound the tree builder clocks SRAMs early to help hold
# into them, by up to 0.7 ns on pix_clk
set cts_max_skew         0.4

# Lead of each SRAM clock pin before the earliest or the latest register
# of its clock, least and most, a negative lead being a lag, as the tree
# stage estimates it. The read clocks lead the capture registers, into
# which the SRAM's clock-to-output of 6.9 ns takes most of the 7.14 ns
# period, by as much as the skew limit allows: from the latest register,
# since skew is the spread of every sink and the SRAM pins are the
# earliest. The read clock pins join the tree after it is built, and a pin
# that is late moves, each to the latest net within reach that is early by
# the wire's allowance, with a strong buffer beside a net beyond the
# isolation distance. Delay buffers make up the rest. The write clocks may
# trail the write unit's registers by the tree's own skew bound, so that
# they keep their own branches: a write clock hung on a net 973 um away
# came out 0.24 ns earlier than estimated and broke the skew limit.
set sram_clock_lead {
    lnk_clk  {latest   0.50 0.56}
    pix_clk  {earliest -0.40 0.20}
}
set sram_clocks_after_tree {lnk_clk}
set sram_clock_wire        0.05
set sram_clock_reach       300.0
set sram_clock_isolation   100.0
set sram_clock_tries       10
set sram_clock_buffer      sg13g2_buf_2
set sram_clock_tap_buffer  sg13g2_buf_8
set sram_clock_max_buffers 10

# Capture registers of the SRAM read path, clocked at the late end of the
# lnk_clk band
set capture_pattern      {^u_buffer\.capture_bank}
set sram_key_pattern     {bank\d_slice\d}
set capture_trail_margin 0.08
set capture_clock_buffer sg13g2_buf_2

# The tree stage reads long clock wires up to 0.25 ns slow, so the ECO
# stage sets both again on the routed wires. Each read clock then leads
# the latest lnk_clk register by the read lead or up to one step less, the
# skew limit less 5 ps, and each capture register trails its SRAM's clock
# by the capture lead, where the skew limit lets it.
set sram_read_lead     0.595
set sram_clock_step    0.10
set capture_lead       0.47
set capture_clock_step 0.10

# Delay of one step as measured on the routed wires, least and most: the
# trim round judges each move at the worse end
set capture_step_range {0.10 0.13}
set read_step_range    {0.10 0.155}

# Sizes a read clock's delay buffer may take in the trim round, a few
# tens of picoseconds apart at an SRAM clock pin
set sram_clock_fine_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Sizes the buffer of a capture group's own leaf net may take in the trim
# round, where a delay buffer would pass the ceiling
set capture_clock_fine_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Limits of every domain at every corner
set clock_skew_limit     0.6
set clock_latency_limit  2.7

# Hold into the SRAMs needs 0.1 ns in hand at the slow corner
set setup_margin 0.0
set hold_margin  0.1

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# Metal2 crowding slows detailed routing most, so it is reserved hardest
set routing_layer_adjustments {
    Metal2 0.65
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

set antenna_diode    sg13g2_antennanp
set antenna_margin   10
set route_iterations 64

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Two rounds, each on sign-off's extraction of the stage before it: the
# ECO stage on the routed layout, the trim stage on the ECO's, which sets
# the read and capture clocks again after the ECO's own wires moved them
set eco_from  [expr {[info exists env(FLOW_ECO_FROM)] ? $env(FLOW_ECO_FROM) : "route"}]
set eco_stage [expr {[info exists env(FLOW_ECO_STAGE)] ? $env(FLOW_ECO_STAGE) : "eco"}]

# The route stage extracts one set of wires for both corners, and sign-off
# reads hold at the fast corner on minimum wires, 0.03 to 0.05 ns worse.
# Hold under 0.05 ns therefore counts as missed on the flow's own wires.
# Setup keeps 0.045 ns in hand, so that the SRAM read path at 140 MHz
# holds the 0.040 ns of release 2.3 on sign-off's extraction.
set eco_setup_margin 0.045
set eco_hold_margin  0.05
set eco_rounds       3

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

# Decap cells break Metal1 spacing next to some cells, so fill only
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------

# A derivative's own settings replace those above
if {[info exists env(FLOW_VARIANT)] && $env(FLOW_VARIANT) ne ""} {
    source flow/settings_$env(FLOW_VARIANT).tcl
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc read_stage {stage} {
    global build design slow_libs
    read_db $build/$stage/$design.odb
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# Both modes at both corners.  The first scene, func_slow, is the one
# that commands without -scenes report.
proc read_scenes {} {
    global sdc shift_sdc slow_libs fast_libs platform
    foreach lib $fast_libs {
        read_liberty $lib
    }
    read_sdc -mode func $sdc
    read_sdc -mode shift $shift_sdc
    define_scene func_slow  -mode func  -liberty $slow_libs
    define_scene func_fast  -mode func  -liberty $fast_libs
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
    source $platform/setRC.tcl
}

set scenes {func_slow func_fast shift_slow shift_fast}

# Worst slack and negative total of one scene, from the endpoint lists
proc scene_slack {scene delay} {
    set worst ""
    set total 0.0
    foreach count {1 100000} {
        sta::with_output_to_variable text {
            report_checks -scenes $scene -path_delay $delay -format end -digits 3 \
                -group_path_count $count -endpoint_path_count 1 \
                {*}[expr {$count > 1 ? "-slack_max 0" : ""}]
        }
        foreach line [split $text \n] {
            if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
                continue
            }
            if {$count == 1 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
            if {$count > 1 && $slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    return [list $worst $total]
}

proc report_scenes {dir} {
    global scenes
    set file [open $dir/scenes.rpt w]
    puts $file [format "%-12s %9s %10s %9s %10s" scene setup "setup TNS" hold "hold TNS"]
    foreach scene $scenes {
        lassign [scene_slack $scene max] setup setup_total
        lassign [scene_slack $scene min] hold hold_total
        puts $file [format "%-12s %9s %10.3f %9s %10.3f" $scene $setup $setup_total $hold $hold_total]
    }
    close $file
    puts [read [open $dir/scenes.rpt]]
}

# The stage databases and the platform's RC script hold cut resistances
# far below those of the technology LEF (Via1 at 2 and 0.002 ohm for 20),
# so the LEF's own figures are set again before every extraction
proc restore_cut_resistances {} {
    global tech_lef
    set tech [ord::get_db_tech]
    set layer ""
    set type ""
    foreach line [split [read [set handle [open $tech_lef]]] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set type ""
        } elseif {[regexp {^\s+TYPE\s+(\S+)\s*;} $line -> type]} {
        } elseif {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
        }
    }
    close $handle
}

proc write_stage {stage} {
    global build design
    file mkdir $build/$stage
    write_db $build/$stage/$design.odb
    write_def $build/$stage/$design.def
}
