# Resolved constraints of one mode

source $::env(FLOW_DIR)/settings.tcl
source [file join [file dirname [info script]] spef_read.tcl]
source [file join [file dirname [info script]] sram_derates.tcl]
set mode $::env(HANDOFF_MODE)
set mode_sdc $constraints_dir/$mode.sdc
if {$mode eq "func"} {
    set mode_sdc $func_sdc
}
set mode_name [file tail $mode_sdc]
set spef_files $::env(SPEF_FILES)
set record_file $::env(SLACK_RECORD)

# Load every corner. Under the kit-scaled SRAM derates the constraints hold one corner's row, so
# the session must load that corner alone.
set corners [dict keys $spef_files]
set kit [expr {[info exists ::env(SRAM_DERATES)] && $::env(SRAM_DERATES) eq "kit"}]
if {$kit && [llength $corners] != 1} {
    puts "sdc: FAIL, under the kit-scaled SRAM derates a session loads one corner, not [join $corners {, }]"
    exit 1
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block clock_tree_built] ne "NULL"} {
    set ::clock_tree_built 1
}

# Worst slack of each path group, the slack of every endpoint that a port starts or ends, and
# the constraint check, at each corner. Each line is a key and its value, separated by a tab.
proc timing_summary {} {
    set found [dict create]
    set ports [list from [all_inputs -no_clocks] to [all_outputs]]
    foreach corner $::corners {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 \
                -endpoint_path_count 1]
            set slacks [lmap path $paths {format %.3f [sta::time_sta_ui [$path slack]]}]
            dict set found "worst $corner $side" [lsort -real $slacks]
            foreach {way pins} $ports {
                set paths [find_timing_paths -$way $pins -path_delay $side -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1]
                foreach path $paths {
                    set endpoint [get_full_name [get_property $path endpoint]]
                    dict set found "port $way $corner $side $endpoint" \
                        [format %.3f [sta::time_sta_ui [$path slack]]]
                }
            }
        }
    }
    with_output_to_variable setup_text {check_setup -verbose}
    dict set found "check_setup" [string map {"\n" " | "} [string trim $setup_text]]
    return [join [lmap key [lsort [dict keys $found]] {string cat $key "\t" [dict get $found $key]}] "\n"]
}

# Hold the SRAM derates of resolved constraints to the corner's row of the mode's table
proc check_sram_derates {text} {
    set corner [lindex $::corners 0]
    if {[catch {sram_derates_check $text $::mode_sdc $corner [list $::cdf_macro $::stream_macro]} result]} {
        foreach line [split $result "\n"] {
            puts "sdc: FAIL, $line"
        }
        return 0
    }
    puts "sdc: SRAM derates [join $result { }] (late, early, setup, hold), row [string toupper $corner] of constraints/$::mode_name"
    return 1
}

proc read_parasitics {} {
    dict for {corner path} $::spef_files {
        read_checked_spef $corner $path
    }
}

# Check a resolved file: read it without the helper, time the same endpoints as the mode's own
# constraints, and hold each corner's worst setup and hold slack to the sign-off's
if {[info exists ::env(SDC_CHECK)]} {
    set sdc $::env(SDC_CHECK)
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*source\s} $text]} {
        puts "sdc: FAIL, $sdc sources another file"
        exit 1
    }
    puts "sdc: timing the layout with $sdc"
    read_sdc $sdc
    read_parasitics
    set failures 0
    if {$kit && ![check_sram_derates $text]} {
        incr failures
    }
    set found [dict create]
    foreach line [split [timing_summary] "\n"] {
        lassign [split $line "\t"] key value
        dict set found $key $value
    }

    # Time the same endpoints as the mode's own constraints did in the router's session
    set handle [open $::env(SLACK_RECORD)]
    set expected [dict create]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign [split $line "\t"] key value
        dict set expected $key $value
    }
    close $handle
    foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        if {![dict exists $expected $key] || ![dict exists $found $key]} {
            puts "sdc: FAIL, $key is timed with one of the mode's constraints and $sdc only"
            incr failures
        }
    }
    if {[dict get $found check_setup] ne ""} {
        puts "sdc: FAIL, the timer's checks report: [dict get $found check_setup]"
        incr failures
    }

    # Compare each corner's worst slack with the sign-off's, in ps. The router's timer reads release
    # 1.1's worst hold path, between two registers, 0.023 ps above the sign-off with the same
    # constraints and parasitics, where OpenROAD, whose timer the sign-off uses, reads it equal, and
    # release 1.5's worst hold path at SS, also between two registers, 0.052 ps above. OpenROAD
    # cannot stand in, since it leaves the registers behind the clock gates untimed in the shift
    # mode. The check allows 0.1 ps for the timers' arithmetic.
    set allowance 0.1
    set handle [open $::env(SIGNOFF_SLACK)]
    set signoff [dict create]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line slack_mode corner side value
        dict set signoff $slack_mode $corner $side $value
    }
    close $handle
    puts [format "sdc: %-6s %-5s %12s %12s %10s" corner check sign-off resolved difference]
    foreach corner $corners {
        foreach {side check} {max setup min hold} {
            if {![dict exists $signoff $mode $corner $side]} {
                puts "sdc: FAIL, the sign-off gives no $check slack of mode $mode at $corner"
                incr failures
                continue
            }
            set reference [dict get $signoff $mode $corner $side]
            set resolved [tcl::mathfunc::min {*}[dict get $found "worst $corner $side"]]
            set difference [expr {$resolved - $reference}]
            puts [format "sdc: %-6s %-5s %12.3f %12.3f %+10.3f" $corner $check $reference $resolved $difference]
            if {$difference > $allowance} {
                puts "sdc: FAIL, the resolved constraints read $check at $corner [format %.3f $difference] ps more optimistic than the sign-off"
                incr failures
            }
        }
    }
    if {$failures > 0} {
        puts "sdc: FAIL ($failures)"
        exit 1
    }
    puts "sdc: PASS, $sdc times the same [dict size $found] slack and check entries as the mode's constraints and reads no corner more than $allowance ps more optimistically than the sign-off"
    exit 0
}

# Read the mode's constraints, then again with the wires, so the port budgets take the mean
# clock arrival as the sign-off timer finds it
puts "sdc: timing the layout with constraints/$mode_name"
read_sdc $mode_sdc
read_parasitics
read_sdc $mode_sdc

# Record the timing for the check of the resolved file
set handle [open $record_file w]
puts $handle [timing_summary]
close $handle

# Write the constraints as the timer holds them
set sdc $::env(SDC_OUT)
write_sdc -no_timestamp $sdc.raw
set handle [open $sdc.raw]
set lines [split [read $handle] "\n"]
close $handle
file delete $sdc.raw

# Drop the writer's banner, which lists every corner's libraries, the driving cells' library,
# which names one corner, and the derates that each corner's SRAM views repeat
set kept {}
set seen [dict create]
set continued 0
while {[string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
}
foreach line $lines {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    set single [expr {!$continued && ![string match {*\\} $line] && [regexp {^[^#\s]} $line]}]
    set continued [string match {*\\} $line]
    if {$single && [dict exists $seen $line]} {
        continue
    }
    dict set seen $line 1
    lappend kept $line
}
set text [join $kept "\n"]

# Count the budgets of each clock from registers that are no earlier (input max, output min) or
# no later (input min, output max) than the sign-off's reference at any corner. Each corner's
# session picks its own reference, and one file must serve all corners.
set arrivals [dict create]
set references [dict create]
foreach {corner path} $::env(REFERENCE_FILES) {
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
            reference {
                dict set references [lindex $fields 1] $corner [lindex $fields 2]
            }
            arrival {
                lassign $fields - clock pin early late
                dict set arrivals $clock $pin $corner [list $early $late]
            }
        }
    }
    close $handle
}

# A file of one corner, under the kit-scaled SRAM derates, could count from the sign-off's own
# reference. With it, the router's timer read release 1.5's worst port paths at SS 0.079 ps (func)
# and 0.161 ps (shift) above the sign-off's setup slack, beyond the check's allowance, so the
# budgets count from registers at least 0.25 ps beyond the reference instead.
set reference_margin [expr {$kit ? 0.25 : 0.0}]
set chosen [dict create]
set header {}
foreach clock [dict keys $references] {
    foreach way {late early} {
        set best ""
        set best_excess 1e9
        dict for {pin timing} [dict get $arrivals $clock] {
            set excess 0.0
            foreach corner $corners {
                set reference [dict get $references $clock $corner]
                if {![dict exists $timing $corner] || ![dict exists $arrivals $clock $reference $corner]} {
                    set excess 1e9
                    break
                }
                foreach here [dict get $timing $corner] there [dict get $arrivals $clock $reference $corner] {
                    set gap [expr {$way eq "late" ? $here - $there : $there - $here}]
                    if {$gap < $reference_margin} {
                        set excess 1e9
                    }
                    set excess [expr {max($excess, $gap)}]
                }
            }
            if {$excess < $best_excess || ($excess == $best_excess && $pin < $best)} {
                set best $pin
                set best_excess $excess
            }
        }
        if {$best eq ""} {
            puts "sdc: FAIL, no register of $clock is $way enough at every corner"
            exit 1
        }
        dict set chosen $clock $way $best
        lappend header [format "%s %s: %s, up to %.2f ps from the sign-off's references %s" $clock $way \
            $best $best_excess [join [lmap corner $corners {dict get $references $clock $corner}] {, }]]
        puts "sdc: [lindex $header end]"
    }
}
set lines {}
set replaced 0
foreach line [split $text "\n"] {
    if {[regexp {^(set_(input|output)_delay) .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{[^\}]+\}\]} $line \
            -> command kind clock] && [dict exists $chosen $clock]} {
        set sides [regexp -all -inline -- {-(?:max|min)\M} $line]
        if {$sides eq ""} {
            set sides {-max -min}
            set line [regsub { -clock } $line { SIDE -clock }]
        } else {
            set line [regsub { -(max|min)\M} $line { SIDE}]
        }
        foreach side $sides {
            set way [expr {($kind eq "input") == ($side eq "-max") ? "late" : "early"}]
            set pin [dict get $chosen $clock $way]
            set new [regsub {\ySIDE\y} $line $side]
            set new [regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $new "-reference_pin \[get_pins \{$pin\}\]"]
            lappend lines $new
            incr replaced
        }
    } else {
        lappend lines $line
    }
}
set text [join $lines "\n"]
puts "sdc: $replaced port delays count from the chosen registers"
foreach corner $corners {
    if {[regexp -nocase "_${corner}_nldm" $text]} {
        puts "sdc: FAIL, the resolved constraints still name a library of the $corner corner"
        exit 1
    }
}
if {$kit && ![check_sram_derates $text]} {
    exit 1
}

set handle [open $sdc w]
if {$kit} {
    puts $handle "# $design constraints, mode $mode, corner $corners, resolved on the final layout"
    puts $handle "# From constraints/$mode_name with row [string toupper $corners] of its kit-scaled SRAM derates, for"
    puts $handle "# timing at that corner alone. Each port budget counts from a register clock pin that is at"
    puts $handle "# least $reference_margin ps later or earlier, as the check needs, than the sign-off's reference at that corner:"
} else {
    puts $handle "# $design constraints, mode $mode, resolved on the final layout"
    puts $handle "# From constraints/$mode_name. Each port budget counts from a register clock pin that is"
    puts $handle "# no earlier or no later, as the check needs, than the sign-off's reference at each of the"
    puts $handle "# corners [join $corners {, }]:"
}
foreach line $header {
    puts $handle "#   $line"
}
puts $handle "# Units are the libraries': ps and fF."
puts $handle $text
close $handle
puts "sdc: wrote $sdc"
