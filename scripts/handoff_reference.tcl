# Port budget references of one corner

# Load one corner with its sign-off parasitics and the mode's constraints
source $::env(FLOW_DIR)/open.tcl
source [file join [file dirname [info script]] spef_read.tcl]
set corner $::env(REPORT_CORNER)
read_checked_spef $corner $::env(SPEF)
read_sdc $layout_sdc

# Take each clock's reference register from the constraints that the sign-off resolved at this
# corner. A session of the router's own picks another register among those with the mean
# arrival, whose late arrival can differ by a few ps.
set handle [open $::env(SIGNOFF_SDC)]
set resolved [read $handle]
close $handle
set signoff_references [dict create]
foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $resolved] {
    dict set signoff_references $clock $pin 1
}

# Write each clock's reference register and every register clock pin's early and late arrival
set handle [open $::env(REFERENCE_OUT) w]
foreach clock {clk ring_clk} {
    if {![dict exists $signoff_references $clock] || [dict size [dict get $signoff_references $clock]] != 1} {
        puts "reference: FAIL, the sign-off's constraints at $corner give no single reference register for $clock"
        exit 1
    }
    set name [lindex [dict keys [dict get $signoff_references $clock]] 0]
    if {[get_pins -quiet [string map {[ \\[ ] \\]} $name]] eq ""} {
        puts "reference: FAIL, the sign-off's reference $name is not in the database"
        exit 1
    }
    puts $handle "reference\t$clock\t$name"
    puts "reference: $clock at $corner counts from $name in the sign-off"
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
