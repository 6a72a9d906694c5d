# ----------------------------------------------------------------------
# changed_paths.tcl    Worst paths through the metal change's nets
# ----------------------------------------------------------------------

source flow/settings.tcl
read_stage final
set ::clock_tree_built 1
read_scenes

set parasitics $env(CHECK_PARASITICS)
set patch      $env(PATCH_JSON)
set out        $env(CHANGED_PATHS)

# Sign-off's extraction of each corner, as the ECO stage reads it
foreach scene $scenes {
    set corner [lindex [split $scene _] 1]
    set files [glob -nocomplain $parasitics/${corner}_*.spef]
    if {[llength $files] != 1} {
        error "expected one ${corner}_*.spef in $parasitics, found [llength $files]"
    }
    read_spef -corner $scene [lindex $files 0]
}

# The nets that the patch touched and that still exist
set names [exec python3 -c {
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["nets"]))
} $patch]
set nets {}
foreach name $names {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net]} {
        lappend nets $net
    }
}
if {![llength $nets]} {
    error "no net of $patch found in the layout"
}

set file [open $out w]
puts $file "# Worst paths through the [llength $nets] nets of the metal change that the layout holds,"
puts $file "# on sign-off's extraction in $parasitics, written by eco/changed_paths.tcl"
puts $file [format "%-12s %-6s %9s  %s" scene check slack "start -> end"]
foreach scene $scenes {
    foreach delay {max min} {
        set path [find_timing_paths -scenes $scene -path_delay $delay -through $nets -group_path_count 1]
        if {![llength $path]} {
            error "$scene $delay: no path through the changed nets"
        }
        set path [lindex $path 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $file [format "%-12s %-6s %9.3f  %s -> %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] $start $end]
    }
}
close $file
puts [read [open $out]]
