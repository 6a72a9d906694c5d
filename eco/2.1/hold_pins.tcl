# ----------------------------------------------------------------------
# hold_pins.tcl    Fast-corner hold of the 2.0 layout on sign-off's wires
# ----------------------------------------------------------------------

source flow/settings.tcl

set start      $env(PATCH_START)
set parasitics $env(PATCH_PARASITICS)
set out        $env(PATCH_HOLDS)
set limit      0.50

read_db $start.odb
foreach lib $slow_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_scenes

# Sign-off's extraction of each corner, as eco.tcl reads it
foreach scene $scenes {
    set corner [lindex [split $scene _] 1]
    set files [glob -nocomplain $parasitics/${corner}_*.spef]
    if {[llength $files] != 1} {
        error "expected one ${corner}_*.spef in $parasitics, found [llength $files]"
    }
    read_spef -corner $scene [lindex $files 0]
}

# Worst hold of every endpoint under the limit, over both modes
set worst [dict create]
foreach scene {func_fast shift_fast} {
    sta::with_output_to_variable text {
        report_checks -scenes $scene -path_delay min -format end -digits 4 \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit
    }
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(\S+\)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
            continue
        }
        if {[string match */RESET_B $pin]} {
            continue
        }
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack $arrival $required]
        }
    }
}

set file [open $out w]
puts $file "# endpoint, worst hold slack at the fast corner over func and shift, its arrival and required time, in ns"
foreach pin [lsort [dict keys $worst]] {
    puts $file "$pin [join [dict get $worst $pin]]"
}
close $file
puts "[dict size $worst] endpoints under $limit ns written to $out"
