# Clock insertion delay and skew

source $::env(FLOW_DIR)/open.tcl
set corner [lindex $corners 0]
set mode func
if {[info exists ::env(REPORT_MODE)]} {
    set mode $::env(REPORT_MODE)
}
if {$mode ne "func"} {
    read_sdc $constraints_dir/$mode.sdc
}

# Read the extracted parasitics, or estimate them on a placed block
source [file join [file dirname [info script]] report_parasitics.tcl]
read_report_parasitics clock [list $corner]
set_propagated_clock [all_clocks]
set stage place
if {[info exists ::env(REPORT_STAGE)]} {
    set stage $::env(REPORT_STAGE)
}
set report [open $::env(REPORT_DIR)/clock_report_${stage}_${mode}_$corner.txt w]

proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Insertion delay and skew are judged at the slow corner and clock-pin slew at the typical one;
# the other corners are reported
set insertion_limit 380.0
set skew_limit 60.0
set slew_limit 60.0

# Latest rising arrival and slew at every flop's clock pin, the SRAM clock pins apart
set failed 0
foreach clock {clk ring_clk} {
    set flops {}
    set srams {}
    set unclocked 0
    set worst_slew {0.0 ""}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unclocked
            continue
        }
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max_rise]
        if {$slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew $name]
        }
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            lappend srams [list $arrival $name]
        } else {
            lappend flops [list $arrival $name]
        }
    }
    if {[llength $flops] == 0} {
        say [format "clock %s, %s mode, %s corner: FAIL, no flop clock pin is timed (%d without an edge)" \
            $clock $mode $corner $unclocked]
        set failed 1
        continue
    }
    set flops [lsort -real -index 0 $flops]
    set earliest [lindex $flops 0]
    set latest [lindex $flops end]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $flops {lindex $entry 0}]] / [llength $flops]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    say [format "clock %s, %s mode, %s corner: %d flops timed, %d without an edge" \
        $clock $mode $corner [llength $flops] $unclocked]
    say [format "  insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        [lindex $earliest 0] [lindex $latest 0] $mean $skew]
    say [format "  latest %s" [lindex $latest 1]]
    say [format "  earliest %s" [lindex $earliest 1]]
    say [format "  largest clock-pin slew %.1f ps at %s" {*}$worst_slew]

    # Spread of the arrivals in 20 ps steps
    set bins [dict create]
    foreach entry $flops {
        dict incr bins [expr {int(floor([lindex $entry 0] / 20.0)) * 20}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        say [format "  %4d to %4d ps: %d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
    }
    foreach entry [lsort -real -index 0 $srams] {
        say [format "  SRAM %s at %.1f ps (%+.1f from the mean)" [lindex $entry 1] [lindex $entry 0] \
            [expr {[lindex $entry 0] - $mean}]]
    }

    # Skew and insertion over every clock pin, SRAMs included, since the SRAMs' own offset from
    # the registers counts against the same limit
    set sinks [lsort -real -index 0 [concat $flops $srams]]
    set first [lindex $sinks 0]
    set last [lindex $sinks end]
    set skew [expr {[lindex $last 0] - [lindex $first 0]}]
    set latest $last
    say [format "  with the SRAMs: insertion %.1f to %.1f ps, skew %.1f ps (latest %s)" \
        [lindex $first 0] [lindex $last 0] $skew [lindex $last 1]]

    # Judge the core clock in both modes. A flop without an edge would drop out of the skew, so it
    # fails the tree.
    if {$clock ne "clk"} {
        continue
    }
    if {$unclocked > 0} {
        say [format "  FAIL: %d clock pins without an edge" $unclocked]
        set failed 1
    }
    if {$corner eq "ss" && ($skew > $skew_limit || [lindex $latest 0] > $insertion_limit)} {
        say [format "  FAIL: insertion up to %.1f ps and skew %.1f ps, limits %.0f ps and %.0f ps" \
            [lindex $latest 0] $skew $insertion_limit $skew_limit]
        set failed 1
    }
    if {$corner eq "tt" && [lindex $worst_slew 0] > $slew_limit} {
        say [format "  FAIL: clock-pin slew %.1f ps, limit %.0f ps" [lindex $worst_slew 0] $slew_limit]
        set failed 1
    }
}
close $report
if {$failed} {
    puts "clock: FAIL"
    exit 1
}
puts "clock: PASS"
