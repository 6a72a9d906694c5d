# ----------------------------------------------------------------------
# metal.tcl    Release 2.1 connections on the routed 2.0 block
# ----------------------------------------------------------------------

source flow/settings.tcl

set start   $env(PATCH_START)
set patch   $env(PATCH_FILE)
set expect  $env(PATCH_START_SHA256)
set reports $build/eco
file mkdir $reports

# The change is made on exactly the 2.0 layout
set found [lindex [exec sha256sum $start.def] 0]
if {$found ne $expect} {
    error "start $start.def has sha256 $found, not the 2.0 layout's $expect"
}

read_db $start.odb
foreach lib $slow_libs {
    read_liberty $lib
}
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The changed nets are guided on Metal2 to Metal4, so that Metal5 stays as
# 2.0 drew it. The detailed router keeps the base's top layer, since it
# routes anew every net with wire above its top layer.
set eco_layers Metal2-Metal4
set_routing_layers -signal $eco_layers

# The base route reserved tracks so that detailed routing would converge.
# The few nets of the change route among wires that are already placed,
# so the global router counts every track.
set_global_routing_layer_adjustment $eco_layers 0.0
global_route -start_incremental

source $patch

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [db_name $name]]
    }
    if {$inst eq "NULL"} {
        error "patch names cell $name, which the start lacks"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [db_name $name]]
    }
    if {$net eq "NULL"} {
        error "patch names net $name, which the start lacks"
    }
    return $net
}

set touched {}
foreach name $patch_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "new net $name exists in the start"
    }
    dict set touched $name [odb::dbNet_create $block $name]
}

# Held reset nets and the spares are dont_touch: each is released for its
# edit and held again afterwards
set held {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

set moved 0
foreach item $patch_moves {
    lassign $item inst_name pin from to
    set inst [find_inst $inst_name]
    release $inst
    if {$from ne ""} {
        release [find_net $from]
    }
    release [find_net $to]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$from eq ""} {
        if {$old ne "NULL"} {
            error "$inst_name/$pin is on [$old getName], expected unconnected"
        }
    } else {
        if {$old eq "NULL" || $old ne [find_net $from]} {
            error "$inst_name/$pin is not on $from"
        }
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    set net [find_net $to]
    $iterm connect $net
    dict set touched [$net getName] $net
    incr moved
}

set disconnected 0
foreach item $patch_disconnects {
    lassign $item inst_name pin from
    set inst [find_inst $inst_name]
    release $inst
    release [find_net $from]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || $old ne [find_net $from]} {
        error "$inst_name/$pin is not on $from"
    }
    $iterm disconnect
    dict set touched [$old getName] $old
    incr disconnected
}

# Nets that the change leaves with no pin go, with their wires
set removed_nets {}
set rerouted {}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets $name
        set held [lsearch -all -inline -not -exact $held $net]
        odb::dbNet_destroy $net
    } else {
        lappend rerouted $name
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The router writes a congestion report only where there is overflow, and
# the start still holds the markers of the base's first global route, so
# both go first
file delete -force $reports/congestion.rpt
foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
        odb::dbMarkerCategory_destroy $category
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set report [open $reports/congestion.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $report
}

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $reports/drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
global_connect

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_stage eco

set file [open $reports/patch.rpt w]
puts $file "start          $start.def"
puts $file "pins moved     $moved"
puts $file "disconnected   $disconnected"
puts $file "new nets       [llength $patch_new_nets]"
puts $file "nets removed   [llength $removed_nets]"
puts $file "nets rerouted  [llength $rerouted]"
puts $file "overflow       $overflow tracks, incremental global route"
puts $file "antenna nets   $antennas"
puts $file "\nRerouted nets"
foreach name [lsort $rerouted] {
    puts $file "  $name"
}
puts $file "\nRemoved nets"
foreach name [lsort $removed_nets] {
    puts $file "  $name"
}
close $file
puts [read [open $reports/patch.rpt]]

read_scenes
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco/$design.spef
read_spef $build/eco/$design.spef
report_scenes $reports
report_checks -path_delay max -group_path_count 5 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# Worst paths through the changed nets, each scene
set changed [get_nets [lmap name $rerouted {string map {[ \\[ ] \\]} $name}]]
set file [open $reports/changed_paths.rpt w]
foreach scene $scenes {
    foreach delay {max min} {
        sta::with_output_to_variable text {
            report_checks -scenes $scene -path_delay $delay -through $changed -format end -digits 3
        }
        puts $file "$scene $delay\n$text"
    }
}
close $file

if {$overflow > 0 || $antennas > 0} {
    error "overflow $overflow, antenna nets $antennas"
}
