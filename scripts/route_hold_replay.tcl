# Replay of the router stage's timing repair

# Runs the stage's global route and repair as flow/route.tcl does and writes nothing back. With
# REPLAY_READ_SDC = 1 the constraints are read again on the global routes' estimate.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_settings.tcl
set out [open $::env(REPLAY_OUT) w]
puts $out "# Replay of the router stage's repair, written by scripts/route_hold_replay.tcl"
puts $out "# step path corner slack (ps) hold buffers on the path"

# Hold buffers and slack of each traced path
proc path_state {step} {
    global out
    set state {}
    foreach path $::env(TRACE_PATHS) {
        lassign $path port end
        set through {}
        if {$end ne ""} {
            set pins [get_pins -quiet $end]
            if {[llength $pins] != 1} {
                puts "hold-replay: FAIL, $end matches [llength $pins] pins"
                exit 1
            }
            set through [list -to $pins]
        }
        foreach corner {ff ss} {
            set ends [find_timing_paths -path_delay min -from [get_ports $port] {*}$through -corner $corner]
            if {[llength $ends] != 1} {
                puts "hold-replay: FAIL, [llength $ends] hold paths from $port at $corner"
                exit 1
            }
            set end_object [lindex $ends 0]
            set buffers {}
            foreach point [[$end_object path] pins] {
                set cell [$point instance]
                if {[regexp {^hold[0-9]+$} [get_full_name $cell]] && [get_property $point direction] eq "output"} {
                    lappend buffers "[get_full_name $cell]:[get_property $cell ref_name]"
                }
            }
            set slack [sta::time_sta_ui [$end_object slack]]
            set name "$port>[get_full_name [[$end_object vertex] pin]]"
            set row [format "%-10s %-40s %-3s %7.1f  %s" $step $name $corner $slack [join $buffers { }]]
            puts $out $row
            puts "hold-replay: $row"
        }
    }
}

# Reserve routing resources by layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Count the hold buffers
proc hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr count
        }
    }
    return $count
}
set hold_before [hold_buffers]
set budget_pin [get_full_name [lindex [at_mean_arrival clk] end]]

# Global route and repair, as the router stage runs them
global_route -verbose
estimate_parasitics -global_routing
if {[info exists ::env(REPLAY_READ_SDC)] && $::env(REPLAY_READ_SDC) eq "1"} {
    read_sdc $layout_sdc
    set budget_pin [get_full_name [lindex [at_mean_arrival clk] end]]
    puts $out "# constraints read again on the global routes' estimate"
}
puts $out "# port budgets' reference pin: $budget_pin"
path_state routed
global_route -start_incremental
foreach port $repair_timed_ports {
    unset_case_analysis [get_ports $port]
}
repair_design {*}$repair_design_options
foreach port $repair_timed_ports {
    set_case_analysis 0 [get_ports $port]
}
path_state design
repair_timing -setup -setup_margin $setup_margin
path_state setup
repair_timing -hold -hold_margin $hold_margin
path_state hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
path_state legal
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set row [format "# hold buffers %d before, %d added; setup %.1f ps, hold %.1f ps" $hold_before \
    [expr {[hold_buffers] - $hold_before}] $setup_slack $hold_slack]
puts $out $row
puts "hold-replay: $row"
close $out
puts "hold-replay: wrote $::env(REPLAY_OUT)"
