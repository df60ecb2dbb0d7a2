# Design loading for every layout stage

source $::env(FLOW_DIR)/settings.tcl

# Liberty of the slow and fast corners; the SRAMs have one view for all. REPORT_CORNER loads
# one corner alone (ss, ff or tt), for reports that need each pin's arrival at that corner.
set corners {ss ff}
if {[info exists ::env(REPORT_CORNER)]} {
    set corners [list $::env(REPORT_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs [string toupper $corner]] [sram_views $corner [llength $corners]]] {
        read_liberty -corner $corner $lib
    }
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

# Constraints and wire values. Behind the clock tree the clocks propagate and the port budgets
# count from the tree's mean arrival, or from the register that the tree stage kept on the
# database (release 2.0 on).
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block clock_tree_built] ne "NULL"} {
    set ::clock_tree_built 1
}
foreach clock {clk ring_clk} {
    set reference [odb::dbStringProperty_find $block port_reference_$clock]
    if {$reference ne "NULL"} {
        set ::port_reference_pin($clock) [$reference getValue]
    }
}
set layout_sdc $func_sdc
if {[info exists ::env(LAYOUT_SDC)]} {
    set layout_sdc $::env(LAYOUT_SDC)
}
read_sdc $layout_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
