# Final database and hand-off files

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_settings.tcl
set report_dir $::env(REPORT_DIR)
set stage_root [file rootname $::env(STAGE_OUT)]

# Check the routed layout once more
check_placement
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antenna.txt

# Write the layout and netlist before extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def $stage_root.def
write_verilog -remove_cells $filler_cells $stage_root.v
write_sdc -no_timestamp $stage_root.sdc

# Extract for the hand-off and the final reports
define_process_corner -ext_model_index 0 ss
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_root.spef
read_sdc $func_sdc

report_worst_slack -max > $report_dir/final_slack.txt
report_tns -max >> $report_dir/final_slack.txt
report_worst_slack -min >> $report_dir/final_slack.txt
report_tns -min >> $report_dir/final_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    -corner ss > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    -corner ff > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area > $report_dir/final_area.txt
