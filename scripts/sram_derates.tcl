# SRAM derates of resolved constraints

# Read the kit-scaled table of a mode's constraints: corner to late, early, setup and hold
proc sram_kit_table {constraints} {
    set handle [open $constraints]
    set command ""
    foreach line [split [read $handle] "\n"] {
        if {$command eq "" && ![regexp {^\s*set\s+sram_kit_derates\s} $line]} {
            continue
        }
        append command $line "\n"
        if {[info complete $command]} {
            break
        }
    }
    close $handle
    if {$command eq "" || ![info complete $command] || [llength $command] != 3} {
        error "no table sram_kit_derates in $constraints"
    }
    return [lindex $command 2]
}

# Compare the SRAM derates that resolved constraints set with one corner's row of the table.
# Returns the SRAM derates found, or an error that names each difference.
proc sram_derates_check {sdc_text constraints corner cells} {
    set table [sram_kit_table $constraints]
    set row_name [string toupper $corner]
    if {![dict exists $table $row_name]} {
        error "the table of $constraints has no row $row_name"
    }
    set row [dict get $table $row_name]
    if {[llength $row] != 4} {
        error "row $row_name of $constraints holds [llength $row] derates, not 4"
    }

    # Collect each cell's derates: late and early delay, late check (setup) and early check (hold)
    set slots {delay,late 0 delay,early 1 check,late 2 check,early 3}
    set found [dict create]
    set problems {}
    foreach line [split $sdc_text "\n"] {
        if {![regexp {^set_timing_derate -cell_(delay|check) -(early|late) (\S+) \[get_lib_cells \{[^/\}]+/([^\}]+)\}\]$} \
                $line -> kind side value cell]} {
            continue
        }
        set slot [dict get $slots $kind,$side]
        if {[dict exists $found $cell $slot] && [dict get $found $cell $slot] != $value} {
            lappend problems "$cell has two $kind derates ($side): [dict get $found $cell $slot] and $value"
        }
        dict set found $cell $slot $value
    }

    # Hold every SRAM to the row
    foreach cell $cells {
        foreach slot {0 1 2 3} name {late early setup hold} {
            set expected [lindex $row $slot]
            if {![dict exists $found $cell $slot]} {
                lappend problems "$cell has no $name derate, where row $row_name gives $expected"
            } elseif {abs([dict get $found $cell $slot] - $expected) > 1e-6} {
                lappend problems "$cell has the $name derate [dict get $found $cell $slot], where row $row_name gives $expected"
            }
        }
    }
    if {[llength $problems] > 0} {
        error [join $problems "\n"]
    }
    return $row
}
