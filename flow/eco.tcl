# Timing ECO on the routed layout

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_settings.tcl
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# Time the routed layout on its extracted parasitics
set spef [file rootname $::env(STAGE_IN)].spef
read_spef -corner ss $spef
read_spef -corner ff $spef
read_sdc $func_sdc
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Keep the kept register's offset from the mean in hand (release 2.0 on)
set late 0.0
set early 0.0
if {$keep_port_reference} {
    source $::env(FLOW_DIR)/port_reference.tcl
    lassign [port_reference_allowances eco] late early
}
set eco_setup_floor $early
set eco_hold_floor [expr {$eco_hold_margin + $late}]
if {$setup_slack >= $early && $hold_slack >= $late} {
    puts "eco: nothing to repair"
    write_db $::env(STAGE_OUT)
} else {
    # Return each net's pins with the places of their cells
    proc net_pins {} {
        set pins [dict create]
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set terms {}
            foreach term [$net getITerms] {
                set inst [$term getInst]
                lappend terms [$inst getName] [[$term getMTerm] getName] [$inst getLocation] \
                    [[$inst getMaster] getName]
            }
            dict set pins [$net getName] [lsort $terms]
        }
        return $pins
    }
    set before [net_pins]

    # Repair the failing ends on the extracted wires, then legalize the new and resized cells
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_floor
    repair_timing -hold -hold_margin $eco_hold_floor
    detailed_placement

    # Drop the wires of every net whose pins changed or whose cells moved, and route them again
    set touched 0
    dict for {name terms} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "eco: $touched nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1

    # Time the result on fresh parasitics
    write_db $::env(STAGE_OUT)
    define_process_corner -ext_model_index 0 ss
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_sdc $func_sdc
    report_worst_slack -max > $report_dir/eco_slack.txt
    report_tns -max >> $report_dir/eco_slack.txt
    report_worst_slack -min >> $report_dir/eco_slack.txt
    report_tns -min >> $report_dir/eco_slack.txt
}
