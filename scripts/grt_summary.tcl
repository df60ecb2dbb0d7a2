# Global-route summary

source $::env(FLOW_DIR)/open.tcl
estimate_parasitics -global_routing
set out [open $::env(SUMMARY_OUT) w]
puts $out "# $::env(SUMMARY_LABEL) at $::env(CLK_PERIOD_PS) ps on the global routes, written by scripts/grt_summary.tcl"

# Report the worst slacks and the power at a fixed input activity, so that two layouts compare
puts $out [format "setup %.1f ps, tns %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set_power_activity -input -activity 0.1
foreach corner {ss ff} {
    with_output_to_variable text {report_power -corner $corner}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "grt-summary: no total in the power report at $corner"
    }
    puts $out [format "power at %s, input activity 0.1: internal %.3f mW, switching %.3f mW, leakage %.3f mW, total %.3f mW" \
        $corner [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $out
puts "grt-summary: written to $::env(SUMMARY_OUT)"
