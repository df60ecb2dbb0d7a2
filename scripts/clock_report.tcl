# Clock insertion delay and skew

source $::env(FLOW_DIR)/open.tcl
if {[info exists ::env(SPEF)]} {
    read_spef -corner ss $::env(SPEF)
    read_spef -corner ff $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Latest rising arrival at every flop's clock pin, and at the SRAM clock pins apart
set insertion_limit 380.0
set skew_limit 60.0
set flops {}
set srams {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend srams [list $arrival [get_full_name $pin]]
    } else {
        lappend flops [list $arrival [get_full_name $pin]]
    }
}
set flops [lsort -real -index 0 $flops]
set earliest [lindex $flops 0]
set latest [lindex $flops end]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $flops {lindex $entry 0}]] / [llength $flops]}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock: %d flops on clk, insertion %.1f to %.1f ps, mean %.1f ps" \
    [llength $flops] [lindex $earliest 0] [lindex $latest 0] $mean]
puts [format "clock: latest %s, earliest %s" [lindex $latest 1] [lindex $earliest 1]]
puts [format "clock: skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
    $skew $skew_limit [lindex $latest 0] $insertion_limit]
foreach entry [lsort -real -index 0 $srams] {
    puts [format "clock: SRAM %s at %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
if {$skew > $skew_limit || [lindex $latest 0] > $insertion_limit} {
    puts "clock: FAIL"
    exit 1
}
puts "clock: PASS"
