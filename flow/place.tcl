# Placement

source $::env(FLOW_DIR)/open.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Spread the cells for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Add the spare islands of a release that has them
if {[info exists ::env(FLOW_SPARES)]} {
    source $::env(FLOW_DIR)/spares.tcl
}

# Stitch the chains by location
source $::env(FLOW_DIR)/stitch.tcl

# Buffer the ports, then repair slew, load and fanout. scan_en is held by case analysis in
# this mode, which both port buffering and repair pass over unless told.
estimate_parasitics -placement
buffer_ports
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_tree
repair_design -case_ports

# Repair setup on the worst paths, which are short of drive and Vt rather than of logic
# depth, so that the clock tree starts from a netlist that meets its period
repair_timing -setup

# Legalize, then hold the spare islands where they stand
detailed_placement
check_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement

# Reports
report_design_area > $report_dir/place_area.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    -corner ss > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    -corner ff > $report_dir/place_hold.txt
report_worst_slack -max > $report_dir/place_slack.txt
report_tns -max >> $report_dir/place_slack.txt
report_worst_slack -min >> $report_dir/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
