# Design loading for every layout stage

source $::env(FLOW_DIR)/settings.tcl

# Liberty of the slow and fast corners; the SRAMs have one view for both
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner ff $lib
}

# Netlist with its physical views, or the previous stage's database
set stage_in $::env(STAGE_IN)
if {[file extension $stage_in] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $stage_in
    link_design $design
} else {
    read_db $stage_in
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Constraints and wire values
read_sdc $constraints_dir/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
