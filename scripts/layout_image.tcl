# Layout picture

source $::env(FLOW_DIR)/settings.tcl

# Read the layout from DEF, since the picture is drawn by a tool that cannot read the database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw the macros, the cells and the routed clock tree. The supply mesh and the signal wires
# cover the whole die at this size, so they are left out, and so is fill.
set layout_png $::env(LAYOUT_PNG)
puts "layout image: writing $layout_png"
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $layout_png
