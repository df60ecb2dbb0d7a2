# Table commit path report

source $::env(FLOW_DIR)/open.tcl
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
read_sdc $func_sdc

# Write enable pins of the CDF SRAMs
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] \
    -filter "name == we_in"]
if {[llength $enables] != 8} {
    puts "table-write: FAIL, found [llength $enables] CDF SRAM write enables, expected 8"
    exit 1
}

# Worst setup path at the slow corner and hold path at the fast one into the write enables, and
# out of the commit register into every endpoint
set commit [get_cells u_config_regs.table_write*]
if {[llength $commit] < 1} {
    puts "table-write: FAIL, no commit register u_config_regs.table_write"
    exit 1
}
foreach {label selection} [list "into we_in" [list -to $enables] "from table_write" [list -from $commit]] {
    foreach {corner delay} {ss max ff min} {
        set paths [find_timing_paths {*}$selection -path_delay $delay -corner $corner]
        if {[llength $paths] == 0} {
            puts "table-write: FAIL, no $delay path $label at $corner"
            exit 1
        }
        set path [lindex $paths 0]
        puts [format "table-write: %-16s %s %s slack %7.1f ps at %s" $label $corner $delay \
            [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -to $enables -path_delay max -corner ss -fields {fanout cap slew} -digits 1
