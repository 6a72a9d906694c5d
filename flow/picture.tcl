# ----------------------------------------------------------------------
# picture.tcl    Image of a stage's layout
# ----------------------------------------------------------------------

source flow/settings.tcl

set stage [expr {[info exists env(FLOW_STAGE)] ? $env(FLOW_STAGE) : "place"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/$stage/$design.def

# Supply wires hide the cells at this scale
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/$design.$stage.png
