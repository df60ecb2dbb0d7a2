# Idle power of one release against a limit

lassign $argv report limit_mw label
if {$label eq ""} {
    puts stderr "usage: tclsh limit.tcl REPORT LIMIT_MW LABEL"
    exit 2
}
if {![file readable $report]} {
    puts "idle-power: FAIL, missing report $report"
    exit 1
}

# Read the one total row
set handle [open $report r]
set totals [lsearch -all -inline -regexp [split [read $handle] \n] {^total\s}]
close $handle
if {[llength $totals] != 1} {
    puts "idle-power: FAIL, $report has [llength $totals] total rows, expected one"
    exit 1
}
set total [lindex [lindex $totals 0] end]
if {![string is double -strict $total] || $total <= 0} {
    puts "idle-power: FAIL, $report has no usable total: [lindex $totals 0]"
    exit 1
}

puts [format "idle-power: release %s %.3f mW, limit %.2f mW" $label $total $limit_mw]
if {$total > $limit_mw} {
    puts "idle-power: FAIL, release $label takes more than its limit"
    exit 1
}
puts "idle-power: PASS"
