# Synthesis of rans_decoder

source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(SYNTH_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the slow corner first, since it sets the units, and the SRAM views last
foreach lib $slow_libs {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# Read the kit's wires for the estimate
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# Settings
set_thread_count $::env(THREADS)

# Lengthen paths between registers by a tenth in the estimate: the sign-off derate is 5%, and
# the other half is room for wires that placement makes longer than the estimate
set_layout_estimate -figures {derate 0.10}

# Keep every register of the RTL under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each constant output its own tie cell, which the scan stitching takes off the scan outputs
set_tie_cells -per_port

# Keep units as modules inside the flat netlist, so cells can be counted by unit
set_keep_hierarchy -all -min_size 100 -across

# Read the RTL without its simulation models
set rtl_files [lsort [glob $::env(RTL_DIR)/*.sv]]
read_rtl -top $design -parameter LANES=$lanes $rtl_files

# Constraints of the functional mode. Synthesis times the slow corner alone, so under the
# kit-scaled SRAM derates (release 1.5 on) it takes their SS row.
if {[info exists ::env(SRAM_DERATES)] && $::env(SRAM_DERATES) eq "kit"} {
    set ::env(SRAM_DERATE_CORNER) SS
}
read_sdc -read_dir /opt/signoff $func_sdc

# Constraints for synthesis alone, where the build names a file of them (SYNTH_SDC)
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    read_sdc $::env(SYNTH_SDC)
}

# Map. A speed grade maps at the highest effort, which builds twice and keeps the faster.
set effort_options {}
if {[info exists ::env(FLOW_GRADE)]} {
    set effort_options {-effort high}
}
synthesize {*}$effort_options -stages $out_dir/stages

# Reports
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt

# Netlist
write_netlist -flat -paths $out_dir/$design.v
write_register_record -flat $report_dir/synth_registers.tsv
