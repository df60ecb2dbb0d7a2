# Port budget references of one corner

# Load one corner with its sign-off parasitics, as the sign-off times each corner alone, so
# that the mode's constraints pick the register that the sign-off counts the budgets from
source $::env(FLOW_DIR)/open.tcl
source [file join [file dirname [info script]] spef_read.tcl]
set corner $::env(REPORT_CORNER)
read_checked_spef $corner $::env(SPEF)
read_sdc $layout_sdc

# Write each clock's reference register and every register clock pin's early and late arrival
set handle [open $::env(REFERENCE_OUT) w]
foreach clock {clk ring_clk} {
    set reference [at_mean_arrival $clock]
    if {![dict exists $reference -reference_pin]} {
        puts "reference: FAIL, no reference register for $clock at $corner"
        exit 1
    }
    set name [get_full_name [dict get $reference -reference_pin]]
    puts $handle "reference\t$clock\t$name"
    puts "reference: $clock at $corner counts from $name"
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        puts $handle [format "arrival\t%s\t%s\t%.4f\t%.4f" $clock [get_full_name $pin] $early $late]
        incr count
    }
    puts "reference: $count register clock pins of $clock"
}
close $handle
