# Spare cell power

source $::env(FLOW_DIR)/open.tcl
source [file join [file dirname [info script]] report_parasitics.tcl]
read_report_parasitics spare-power [list $::env(REPORT_CORNER)]
read_sdc $layout_sdc

# Time the spares alone. Their inputs are tied, so only the clock switches them.
set spares [get_cells -quiet spare*]
if {[llength $spares] == 0} {
    puts "spare-power: FAIL, the layout holds no spare cells"
    exit 1
}
with_output_to_variable text {report_power -instances $spares -digits 9}

# Sum the per-instance rows: internal, switching, leakage and total power in W, then the name
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set flops [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set rows 0
foreach line [split $text "\n"] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} {
        continue
    }
    lassign $line internal switching leakage total name
    foreach key {internal switching leakage total} {
        dict set sums $key [expr {[dict get $sums $key] + [set $key]}]
        if {[string match *flop* $name]} {
            dict set flops $key [expr {[dict get $flops $key] + [set $key]}]
        }
    }
    incr rows
}
if {$rows != [llength $spares]} {
    puts "spare-power: FAIL, $rows power rows for [llength $spares] spare cells"
    exit 1
}

# Add the clock pins' load on the tree, which the tree's buffers pay for
set clock_pins [get_pins -quiet -of_objects [get_cells spare*flop*] -filter "name == CLK"]
set pin_load 0.0
foreach pin $clock_pins {
    set pin_load [expr {$pin_load + [[$pin liberty_port] capacitance rise max] * 1.0e15}]
}
set volts 0.7
set hertz [expr {1.0e12 / $::env(CLK_PERIOD_PS)}]
set tree [expr {$pin_load * 1.0e-15 * $volts * $volts * $hertz}]

puts [format "spare-power: %d spare and tie cells at %s, %d of them flops on the clock tree" \
    $rows $::env(REPORT_CORNER) [llength $clock_pins]]
foreach key {internal switching leakage total} {
    puts [format "spare-power: %-9s %8.3f uW, flops %8.3f uW" $key \
        [expr {[dict get $sums $key] * 1e6}] [expr {[dict get $flops $key] * 1e6}]]
}
puts [format "spare-power: clock pins %.2f fF, %.3f uW of tree switching at %.0f MHz and %.1f V" \
    $pin_load [expr {$tree * 1e6}] [expr {$hertz / 1e6}] $volts]
puts "spare-power: PASS"
