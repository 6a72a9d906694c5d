# ----------------------------------------------------------------------
# handoff.tcl    Abstract, netlist, parasitics and timing views
# ----------------------------------------------------------------------

source flow/settings.tcl

set views [expr {[info exists env(HANDOFF_DIR)] ? $env(HANDOFF_DIR) : "$build/handoff"}]
set step  [expr {[info exists env(HANDOFF_STEP)] ? $env(HANDOFF_STEP) : "layout"}]
set work  $views/work
file mkdir $views $work

set libs [dict create \
    slow $slow_libs \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${macro}_typ_1p20V_25C.lib] \
    fast $fast_libs]

proc given {name} {
    global env
    if {![info exists env($name)] || $env($name) eq ""} {
        error "$name is not set"
    }
    return $env($name)
}

# Boxes of a rectangle left over when a second one is cut out of it
proc cut_box {box hole} {
    lassign $box lx ly ux uy
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $ux || $hx2 <= $lx || $hy1 >= $uy || $hy2 <= $ly} {
        return [list $box]
    }
    set pieces {}
    if {$hy1 > $ly} { lappend pieces [list $lx $ly $ux $hy1] }
    if {$hy2 < $uy} { lappend pieces [list $lx $hy2 $ux $uy] }
    set bottom [expr {max($ly, $hy1)}]
    set top    [expr {min($uy, $hy2)}]
    if {$hx1 > $lx} { lappend pieces [list $lx $bottom $hx1 $top] }
    if {$hx2 < $ux} { lappend pieces [list $hx2 $bottom $ux $top] }
    return $pieces
}

# ----------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------

if {$step eq "layout"} {
    read_db $build/final/$design.odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Abstract

    # The abstract blocks every used layer over the whole die, the
    # keep-out too, where the die places its own monitor. The keep-out is
    # therefore cut out of every obstruction of the written file. It is the
    # hard placement blockage at the die's north-east corner; others lie
    # inside the block.
    set keepout {}
    set hard 0
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
            continue
        }
        incr hard
        set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
        }]
    }
    if {$hard != 1} {
        error "$hard hard placement blockages at the die's north-east corner, not one keep-out, in $build/final/$design.odb"
    }

    write_abstract_lef -bloat_occupied_layers $work/$design.abstract.lef

    set source [open $work/$design.abstract.lef]
    set sink   [open $views/$design.lef w]
    set in_obs 0
    set cut    0
    foreach line [split [string trimright [read $source] \n] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent lx ly ux uy]} {
            foreach piece [cut_box [list $lx $ly $ux $uy] $keepout] {
                puts $sink "${indent}RECT  [join [lmap value $piece {format %.3f $value}]] ;"
            }
            incr cut
            continue
        }
        puts $sink $line
    }
    close $source
    close $sink
    puts [format "keep-out (%.3f, %.3f) to (%.3f, %.3f) cut out of %d obstructions" {*}$keepout $cut]

    # Netlists

    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        set type [[[ord::get_db] findMaster $master] getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical $master
        }
    }
    puts "physical-only cells: [join $physical {, }]"
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog $views/${design}_physical.v
    write_verilog -include_pwr_gnd $views/${design}_power.v

    set notes [open $work/notes.txt w]
    puts $notes [format "Abstract: every used layer is blocked over the die except the keep-out,\
        (%.2f, %.2f) to (%.2f, %.2f) um, which was cut out of the %d obstructions\
        of the abstract as first written." {*}$keepout $cut]
    puts $notes "Netlists: $design.v leaves out the physical-only cells\
        ([join $physical {, }]); ${design}_physical.v holds every cell and\
        ${design}_power.v every cell with its supply pins."
    close $notes
    exit
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The views carry the extraction that sign-off timed at each corner, so a
# sign-off run of exactly this DEF must come first. Its report lists the
# sha256 of every input, and an ECO's lists the DEF it started from too,
# so the report must also be of the release's own configuration.
if {$step eq "parasitics"} {
    set signoff [given HANDOFF_SIGNOFF]
    set config  [given HANDOFF_CONFIG]
    set def     $build/final/$design.def
    set report  $signoff/report.json
    set extracted {
        slow slow_1p08V_125C
        typ  typ_1p20V_25C
        fast fast_1p32V_m40C
    }

    if {![file exists $report]} {
        error "no sign-off report $report: run the sign-off of $def first"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {"inputs"\s*:\s*\{([^\}]*)\}} $text -> inputs]} {
        error "$report lists no inputs"
    }
    regexp {"name"\s*:\s*"([^"]*)"} $text -> name
    if {![info exists name] || $name ne $config} {
        error "$report is of configuration [expr {[info exists name] ? $name : {none}}], not $config"
    }
    set digest [lindex [exec sha256sum $def] 0]
    set judged {}
    foreach {-> path sum} [regexp -all -inline {"([^"]+\.def)"\s*:\s*"([0-9a-f]{64})"} $inputs] {
        lappend judged "$path (sha256 [string range $sum 0 11])"
        if {$sum eq $digest} {
            set match $path
        }
    }
    if {![info exists match]} {
        error "sign-off in $signoff judged [expr {[llength $judged] ? [join $judged {, }] : {no DEF}}],\
            not $def (sha256 [string range $digest 0 11]): run the sign-off of this layout first"
    }
    set absent {}
    foreach {corner name} $extracted {
        if {![file exists $signoff/parasitics/$name.spef]} {
            lappend absent $signoff/parasitics/$name.spef
        }
    }
    if {[llength $absent] > 0} {
        error "sign-off in $signoff holds no [join $absent {, }]"
    }
    regexp {"verdict"\s*:\s*"([^"]*)"} $text -> verdict

    set scales {}
    foreach {corner name} $extracted {
        file copy -force $signoff/parasitics/$name.spef $views/${design}_$corner.spef
        set handle [open $views/${design}_$corner.spef]
        set unit ""
        while {[gets $handle line] >= 0 && $unit eq ""} {
            regexp {^\*C_UNIT\s+(\S+\s+\S+)} $line -> unit
        }
        close $handle
        lappend scales "${design}_$corner.spef is $name.spef (C_UNIT $unit)"
        puts "${design}_$corner.spef from $signoff/parasitics/$name.spef, C_UNIT $unit"
    }

    set notes [open $work/parasitics.txt w]
    puts $notes "Parasitics: sign-off's own extraction of each corner, copied from\
        $signoff/parasitics, whose run judged $match (sha256 [string range $digest 0 11],\
        verdict [expr {[info exists verdict] ? $verdict : "not given"}]): [join $scales {, }]."
    close $notes
    exit
}

# ----------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The SDC is read without its driving cell, which names
# the slow library and would count into every arc.
if {$step eq "model"} {
    set corner [given HANDOFF_CORNER]
    foreach lib [dict get $libs $corner] {
        read_liberty $lib
    }
    read_db $build/final/$design.odb
    read_spef $views/${design}_$corner.spef

    set source [open $sdc]
    set view_sdc $work/func_$corner.sdc
    set sink [open $view_sdc w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $sink $line
        }
    }
    close $source
    close $sink

    set ::clock_tree_built 1
    read_sdc $view_sdc
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
    exit
}

# ----------------------------------------------------------------------
# Timing reports of one scene
# ----------------------------------------------------------------------

if {$step ne "timing"} {
    error "unknown step $step"
}

set scene [given HANDOFF_SCENE]
lassign [split $scene _] mode corner grade

# Link clock of the scene's speed grade, as the constraints take it
set grades {140 {7.1428 0.215} 115 {8.6957 0.261}}
if {![dict exists $grades $grade]} {
    error "scene $scene names no speed grade of [dict keys $grades]"
}
lassign [dict get $grades $grade] ::env(LNK_PERIOD) ::env(LNK_UNCERTAINTY)
set reports $views/timing
file mkdir $reports

foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc : $shift_sdc}]
source $platform/setRC.tcl
read_spef $views/${design}_$corner.spef

proc worst_slack {file} {
    set worst ""
    foreach line [split [read [set handle [open $file]]] \n] {
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    close $handle
    return $worst
}

set summary [open $reports/$scene.rpt.new w]
puts $summary [format "%-10s %-9s %-9s %10s  %s" scene check clock slack report]
set missing {}

# Setup and hold, the worst path of each group

foreach {check delay} {setup max hold min} {
    set file $reports/${scene}_$check.rpt
    report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 3 > $file
    set worst [worst_slack $file]
    if {$worst eq ""} {
        lappend missing "$check: no path timed"
        set worst none
    }
    puts $summary [format "%-10s %-9s %-9s %10s  %s" $scene $check all $worst [file tail $file]]
}

# Recovery and removal by clock

# In shift, scan_mode holds every synchronized reset inactive, so no
# reset pin has a check there, and scan_clk clocks nothing in func.
foreach clock {lnk_clk pix_clk ring_clk scan_clk} {
    set pins [all_registers -async_pins -clock [get_clocks $clock]]
    foreach {check delay} {recovery max removal min} {
        if {[llength $pins] == 0} {
            if {$mode eq "func" && $clock ne "scan_clk"} {
                lappend missing "$clock $check: no reset pin"
            }
            puts $summary [format "%-10s %-9s %-9s %10s  %s" $scene $check $clock none "no reset pin on this clock"]
            continue
        }
        set file $reports/${scene}_${clock}_$check.rpt
        report_checks -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 3 > $file
        set worst [worst_slack $file]
        set detail "[file tail $file], [llength $pins] reset pins"
        if {$worst eq ""} {
            set worst none
            if {$mode eq "func"} {
                lappend missing "$clock $check: [llength $pins] reset pins, no path timed"
            } else {
                append detail ", none timed while scan_mode holds the resets"
            }
        }
        puts $summary [format "%-10s %-9s %-9s %10s  %s" $scene $check $clock $worst $detail]
    }
}
close $summary

if {[llength $missing] > 0} {
    error "$scene: [join $missing {; }]"
}
file rename -force $reports/$scene.rpt.new $reports/$scene.rpt
puts [read [open $reports/$scene.rpt]]
