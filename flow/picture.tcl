# ----------------------------------------------------------------------
# picture.tcl    Image of a stage's layout
# ----------------------------------------------------------------------

source flow/settings.tcl

set stage  [expr {[info exists env(FLOW_STAGE)] ? $env(FLOW_STAGE) : "place"}]
set image  [expr {[info exists env(FLOW_IMAGE)] ? $env(FLOW_IMAGE) : "$build/$design.$stage.png"}]
set height 800

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/$stage/$design.def

# The image takes only a width, so it is scaled from the die's shape
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set width [expr {round($height * [$die dx] / double([$die dy]))}]

# Supply wires and fill hide the cells and signal wires at this scale
save_image -area $area -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $image
