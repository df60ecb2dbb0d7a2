# Stall report

source $::env(FLOW_DIR)/open.tcl

# Read the extracted parasitics, or estimate them on a placed block
source [file join [file dirname [info script]] report_parasitics.tcl]
read_report_parasitics stall {ss ff}

# Read the constraints again with wires, so the port budgets take the mean clock arrival as the
# sign-off timer finds it
if {[info exists ::clock_tree_built]} {
    read_sdc $func_sdc
}
set stage place
if {[info exists ::env(REPORT_STAGE)]} {
    set stage $::env(REPORT_STAGE)
}
set report [open $::env(REPORT_DIR)/stall_report_$stage.txt w]

proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Stall source registers, one a source
set sources {
    window u_refill_window.stall_window
    param u_param_queue.stall_param
    output u_latent_packer.stall_output
}

# Every endpoint behind each source: flops, clock gate enables and SRAM address pins, with
# the worst path from the source to each. The scan input of the next flop on the chain is
# no stall sink.
set failures 0
set runs 0

# The CDF SRAMs' own clock gates, where a release has them, must each be a sink of every source
set sram_gates [lsort [lmap cell [get_cells -quiet *u_cdf_ram.u_clock_gate*] {get_full_name $cell}]]
foreach corner {ss ff} {
    foreach {label register} $sources {
        set cell [get_cells "$register*"]
        if {[llength $cell] != 1} {
            puts "stall: FAIL, no single register $register"
            exit 1
        }
        incr runs
        set paths [find_timing_paths -from $cell -path_delay max -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst ""
        set earliest ""
        set latest ""
        set kinds [dict create gate 0 sram 0 flop 0 port 0]
        set lines {}
        set negative 0
        set gates_reached {}
        foreach path $paths {
            set pin [get_property $path endpoint]
            if {[get_property $pin lib_pin_name] eq "SI"} {
                continue
            }
            set slack [$path slack]
            set arrival [$path data_arrival_time]
            set name [get_full_name $pin]
            set instance [$pin instance]
            if {$instance eq "NULL"} {
                set kind port
            } else {
                set master [get_property $instance ref_name]
                if {[string match ICG* $master]} {
                    set kind gate
                    lappend gates_reached [get_full_name $instance]
                } elseif {[string match fakeram* $master]} {
                    set kind sram
                } else {
                    set kind flop
                }
            }
            dict incr kinds $kind
            if {$slack < 0} {
                incr negative
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $name]
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival $name]
            }
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival $name]
            }
            lappend lines [format "%-6s %-5s %9.1f %9.1f  %s" $corner $kind [sta::time_sta_ui $arrival] \
                [sta::time_sta_ui $slack] $name]
        }
        if {$worst eq ""} {
            puts "stall: FAIL, $register reaches no endpoint at $corner"
            exit 1
        }
        say [format "stall %s at %s: %d sinks (%d clock gates, %d SRAM pins, %d flops, %d ports)" \
            $label $corner [llength $lines] [dict get $kinds gate] [dict get $kinds sram] \
            [dict get $kinds flop] [dict get $kinds port]]
        say [format "  worst slack %.1f ps at %s" [sta::time_sta_ui [lindex $worst 0]] [lindex $worst 1]]
        say [format "  arrival %.1f to %.1f ps, spread %.1f ps (earliest %s, latest %s)" \
            [sta::time_sta_ui [lindex $earliest 0]] [sta::time_sta_ui [lindex $latest 0]] \
            [sta::time_sta_ui [expr {[lindex $latest 0] - [lindex $earliest 0]}]] \
            [lindex $earliest 1] [lindex $latest 1]]
        if {$negative > 0} {
            say [format "  FAIL: %d sinks with negative slack" $negative]
            incr failures
        }
        if {[llength $sram_gates] > 0} {
            set missed [lmap gate $sram_gates {expr {$gate in $gates_reached ? [continue] : $gate}}]
            say [format "  CDF SRAM clock gates reached: %d of %d" \
                [expr {[llength $sram_gates] - [llength $missed]}] [llength $sram_gates]]
            if {[llength $missed] > 0} {
                say "  FAIL: not reached: [join $missed {, }]"
                incr failures
            }
        }
        puts $report "corner kind    arrival     slack  sink"
        foreach line [lsort -real -index 3 $lines] {
            puts $report $line
        }
    }
}

# Verdict
if {$failures > 0} {
    say "stall: FAIL, negative slack in $failures of $runs source and corner runs"
    close $report
    exit 1
}
say "stall: PASS"
close $report
