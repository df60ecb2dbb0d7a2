# Filler cells

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_settings.tcl
set report_dir $::env(REPORT_DIR)

# Fill every gap in the rows and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
