# Global and detailed routing

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set stage_root [file rootname $::env(STAGE_OUT)]

# Reserve routing resources by layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route; an overflow stops the stage here
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
set hold_floor $hold_margin
set setup_floor $setup_margin
if {$keep_port_reference} {
    source $::env(FLOW_DIR)/port_reference.tcl
    lassign [port_reference_allowances route] late early
    set hold_floor [expr {$hold_margin + $late}]
    set setup_floor [expr {$setup_margin + $early}]
}
global_route -start_incremental
foreach port $repair_timed_ports {
    unset_case_analysis [get_ports $port]
}
repair_design {*}$repair_design_options
foreach port $repair_timed_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_floor
repair_timing -hold -hold_margin $hold_floor
if {$trim_hold_buffers} {
    source $::env(FLOW_DIR)/hold_trim.tcl
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

# Judge timing on the global routes before the detailed route
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/grt_slack.txt
report_tns -max >> $report_dir/grt_slack.txt
report_worst_slack -min >> $report_dir/grt_slack.txt
report_tns -min >> $report_dir/grt_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    -corner ss > $report_dir/grt_setup.txt
report_design_area > $report_dir/grt_area.txt
write_db $stage_root.grt.odb
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global route done, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Stop a trial run here, with the global routes judged
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
    exit 0
}
if {$setup_slack < -$route_slack_floor || $hold_slack < -$route_slack_floor} {
    error "route: timing on the global routes misses by more than $route_slack_floor ps"
}

# Antenna check on the global routes
check_antennas -report_file $report_dir/grt_antenna.txt

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter $droute_iterations \
    -verbose 1
check_antennas -report_file $report_dir/route_antenna.txt

# Write the layout before extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def $stage_root.def

# Extract and report
define_process_corner -ext_model_index 0 ss
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_root.spef
report_worst_slack -max > $report_dir/route_slack.txt
report_tns -max >> $report_dir/route_slack.txt
report_worst_slack -min >> $report_dir/route_slack.txt
report_tns -min >> $report_dir/route_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    -corner ss > $report_dir/route_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    -corner ff > $report_dir/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
report_design_area > $report_dir/route_area.txt
