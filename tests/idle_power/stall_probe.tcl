# Parameter stall probe of a netlist

lassign $argv netlist out_file
if {$out_file eq ""} {
    puts stderr "usage: tclsh stall_probe.tcl NETLIST OUT_FILE"
    exit 2
}
if {![file readable $netlist]} {
    puts stderr "stall-probe: missing netlist $netlist"
    exit 1
}

# Find the flop of u_param_queue.stall_param and the pin it drives the register's value on
set handle [open $netlist r]
set text [read $handle]
close $handle
set found [regexp -all -inline {\n\s*(\w+)\s+\\(u_param_queue\.stall_param\$\S*)\s+\(([^;]*)\);} $text]
if {[llength $found] != 4} {
    puts stderr "stall-probe: expected one flop of u_param_queue.stall_param in $netlist, found [expr {[llength $found] / 4}]"
    exit 1
}
lassign $found -> cell name connections
if {[regexp {\.QN\(} $connections]} {
    set pin QN
    set invert "~"
} elseif {[regexp {\.Q\(} $connections]} {
    set pin Q
    set invert ""
} else {
    puts stderr "stall-probe: $cell $name has neither Q nor QN connected"
    exit 1
}
puts "stall-probe: $name is a $cell, read at $pin"

# Write the probe for the testbench
set handle [open $out_file w]
puts $handle "// Found in [file normalize $netlist] by stall_probe.tcl; do not edit"
puts $handle "localparam string STALL_PARAM_FLOP = \"$name/$pin\";"
puts $handle "wire stall_param = ${invert}dut.\\$name .$pin;"
close $handle
