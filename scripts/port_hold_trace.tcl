# Hold trace of input-port paths

# The port budgets count from a register that the constraints choose by its clock arrival, so
# each path is timed twice: against the register chosen as the session opens, before any
# parasitics (as the router's stage opens), and against the one chosen once they are read.

source $::env(FLOW_DIR)/open.tcl
set session [join $corners +]
set out [open $::env(TRACE_OUT) w]
set paths_out [open [file rootname $::env(TRACE_OUT)].paths w]
puts "hold-trace: session $session"

# Reference pin as the session opened
proc reference_pin {} {
    set budget [at_mean_arrival clk]
    set at [lsearch $budget -reference_pin]
    if {$at < 0} {
        puts "hold-trace: FAIL, the port budgets have no reference pin"
        exit 1
    }
    return [get_full_name [lindex $budget $at+1]]
}
set opened_pin [reference_pin]

# Parasitics of each corner
if {[info exists ::env(TRACE_PARASITICS)] && $::env(TRACE_PARASITICS) ne ""} {
    estimate_parasitics -$::env(TRACE_PARASITICS)
    set parasitics "$::env(TRACE_PARASITICS) estimate"
} else {
    source [file join [file dirname [info script]] spef_read.tcl]
    foreach {corner spef} $::env(SPEF_FILES) {
        if {$corner in $corners} {
            read_checked_spef $corner $spef
        }
    }
    set parasitics "sign-off SPEF"
}
set stage [file rootname [file tail $::env(STAGE_IN)]]

# One hold path, read from its expanded report
proc number {line} {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s} $line -> delay time]} {
        puts "hold-trace: FAIL, unparsed line: $line"
        exit 1
    }
    return [list $delay $time]
}
proc trace_path {path corner label} {
    global out paths_out session
    lassign $path port end
    set through {}
    if {$end ne ""} {
        set pins [get_pins -quiet $end]
        if {[llength $pins] != 1} {
            puts "hold-trace: FAIL, $end matches [llength $pins] pins"
            exit 1
        }
        set through [list -to $pins]
    }
    with_output_to_variable text {
        report_checks -path_delay min -from [get_ports $port] {*}$through -corner $corner \
            -format full_clock_expanded -fields {} -digits 1
    }
    puts $paths_out "### $session $label $port ${end} at $corner\n$text"
    set lines [split $text "\n"]
    set reference ""
    set capture ""
    set buffers 0.0
    set count 0
    foreach key {uncertainty pessimism hold arrival required slack} {
        set value($key) ""
    }
    set previous ""
    set endpoint ""
    foreach line $lines {
        if {[string match "*input external delay*" $line]} {
            set reference [lindex [number $previous] 1]
            regexp {\s(\S+) \((\S+)\)\s*$} $previous -> reference_name
        } elseif {[regexp {\s(hold[0-9]+)/Y \(} $line]} {
            set buffers [expr {$buffers + [lindex [number $line] 0]}]
            incr count
        } elseif {[string match "*clock uncertainty*" $line]} {
            set capture [lindex [number $previous] 1]
            set value(uncertainty) [lindex [number $line] 0]
        } elseif {[string match "*clock reconvergence pessimism*" $line]} {
            set value(pessimism) [lindex [number $line] 0]
        } elseif {[string match "*library hold time*" $line]} {
            set value(hold) [lindex [number $line] 0]
        } elseif {[string match "*data arrival time*" $line] && $value(arrival) eq ""} {
            regexp {^\s*(-?[0-9.]+)} $line -> value(arrival)
        } elseif {[string match "*data required time*" $line] && $value(required) eq ""} {
            regexp {^\s*(-?[0-9.]+)} $line -> value(required)
        } elseif {[string match "*slack (*" $line]} {
            regexp {^\s*(-?[0-9.]+)} $line -> value(slack)
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            set endpoint $name
        }
        if {[string trim $line] ne ""} {
            set previous $line
        }
    }
    foreach key {uncertainty pessimism hold arrival required slack} {
        if {$value($key) eq ""} {
            puts "hold-trace: FAIL, no $key in the hold path from $port at $corner"
            exit 1
        }
    }
    if {$reference eq "" || $capture eq ""} {
        puts "hold-trace: FAIL, no reference or capture arrival in the hold path from $port at $corner"
        exit 1
    }
    set requirement [expr {$capture + $value(uncertainty) + $value(pessimism) + $value(hold)}]
    set row [format "%-6s %-8s %-16s %-3s %9.1f %9.1f %9.1f %6.1f %9.1f %3d %8.1f %8.1f  %s" \
        $session $label $port $corner $reference $capture $requirement $value(hold) $buffers $count \
        $value(arrival) $value(slack) $endpoint]
    puts $out $row
    puts "hold-trace: $row"
}

# Trace against each reference pin
puts $out "# Hold trace of input-port paths, written by scripts/port_hold_trace.tcl"
puts $out "# $stage, session $session, $parasitics"
puts $out "# session budget port corner reference capture requirement library buffers count arrival slack endpoint (ps)"
puts $out "# budget 'opened': reference pin $opened_pin, chosen before the parasitics were read"
foreach path $::env(TRACE_PATHS) {
    foreach corner $corners {
        trace_path $path $corner opened
    }
}
read_sdc $layout_sdc
set read_pin [reference_pin]
puts $out "# budget 'read': reference pin $read_pin, chosen with the parasitics read"
foreach path $::env(TRACE_PATHS) {
    foreach corner $corners {
        trace_path $path $corner read
    }
}

# Arrival of both reference pins and of those in TRACE_REFERENCE_PINS at each corner
set reference_pins [list $opened_pin $read_pin]
if {[info exists ::env(TRACE_REFERENCE_PINS)]} {
    foreach pattern $::env(TRACE_REFERENCE_PINS) {
        lappend reference_pins [get_full_name [get_pins $pattern]]
    }
}
foreach pin [lsort -unique $reference_pins] {
    foreach corner $corners {
        with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $pin]}
        if {![regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            puts "hold-trace: FAIL, no rising arrival of clk at $pin at $corner"
            exit 1
        }
        set row [format "# reference %s at %s: early %.1f late %.1f ps" $pin $corner $early $late]
        puts $out $row
        puts "hold-trace: $row"
    }
}
close $out
close $paths_out
puts "hold-trace: wrote $::env(TRACE_OUT)"
