# Idle power of two releases compared

lassign $argv base_report gated_report summary
if {$summary eq ""} {
    puts stderr "usage: tclsh compare.tcl BASE_REPORT GATED_REPORT SUMMARY"
    exit 2
}

# Read the total and the SRAM sum of a report
proc read_report {path} {
    if {![file readable $path]} {
        puts "idle-power: FAIL, missing report $path"
        exit 1
    }
    set handle [open $path r]
    set lines [split [read $handle] \n]
    close $handle
    set totals [lsearch -all -inline -regexp $lines {^total\s}]
    set macros [lsearch -all -inline -regexp $lines {^macro\s}]
    if {[llength $totals] != 1 || [llength $macros] != 1} {
        puts "idle-power: FAIL, $path has [llength $totals] total and [llength $macros] macro rows, expected one each"
        exit 1
    }
    set total [lindex [lindex $totals 0] end]
    set macro [lindex [lindex $macros 0] end]
    if {![string is double -strict $total] || ![string is double -strict $macro] || $total <= 0} {
        puts "idle-power: FAIL, $path has no usable total: [lindex $totals 0]"
        exit 1
    }
    return [list $total $macro]
}

lassign [read_report $base_report] base_total base_macro
lassign [read_report $gated_report] gated_total gated_macro
set ratio [expr {$gated_total / $base_total}]
set verdict [expr {$ratio <= 0.5 ? "PASS" : "FAIL"}]

# Write the summary
set handle [open $summary w]
puts $handle "# Idle power of releases 1.3 and 1.4, written by tests/idle_power/compare.tcl"
puts $handle [format "%-12s %10s %10s  %s" release total_mW sram_mW report]
puts $handle [format "%-12s %10.3f %10.3f  %s" 1.3 $base_total $base_macro $base_report]
puts $handle [format "%-12s %10.3f %10.3f  %s" 1.4 $gated_total $gated_macro $gated_report]
puts $handle [format "ratio %.3f, limit 0.500: %s" $ratio $verdict]
close $handle

puts [format "idle-power: release 1.3 %.3f mW, release 1.4 %.3f mW, ratio %.3f" $base_total $gated_total $ratio]
if {$verdict ne "PASS"} {
    puts "idle-power: FAIL, release 1.4 takes more than half of release 1.3's idle power"
    exit 1
}
puts "idle-power: PASS"
