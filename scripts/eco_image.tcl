# Picture of the ECO's area

source $::env(FLOW_DIR)/settings.tcl

# Read the ECO layout from DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Highlight the added gates and the nets that were routed again
foreach name $::env(ECO_CELLS) {
    select -type Inst -name $name -highlight 0
}
foreach name $::env(ECO_NETS) {
    select -type Net -name $name -highlight 1
}

# Draw the area around them, with no other wires and no fill. The selection is drawn only in
# the graphical mode.
set eco_png $::env(ECO_PNG)
puts "eco image: writing $eco_png"
save_image -width 700 -area $::env(ECO_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $eco_png
exit
