# Liberty model slack against flat timing

lassign $argv set_name table_file tolerance
set sessions [lrange $argv 3 end]
if {$table_file eq "" || ![string is double -strict $tolerance] || [llength $sessions] == 0
        || [llength $sessions] % 3 != 0} {
    puts "liberty-check: FAIL, usage: liberty_compare.tcl set table tolerance_ps {corner flat model}..."
    exit 1
}
set failures 0
proc fail {message} {
    puts "liberty-check: FAIL, $message"
    incr ::failures
}

# Read each corner's port slacks: flat, flat with the budgets on the clock edge, and model
set slack [dict create]
set corners {}
foreach {corner flat_file model_file} $sessions {
    lappend corners $corner
    foreach file [list $flat_file $model_file] {
        if {![file exists $file]} {
            fail "$file is missing"
            continue
        }
        set handle [open $file]
        set count 0
        foreach line [split [string trim [read $handle]] "\n"] {
            if {[string match "#*" $line]} {
                continue
            }
            set fields [split $line "\t"]
            lassign $fields label group port check value
            if {$label eq "reference"} {
                continue
            }
            if {[llength $fields] != 5 || $label ni {flat edge model} || $check ni {setup hold}
                    || ($value ne "none" && ![string is double -strict $value])} {
                fail "[file tail $file] has a line not understood: $line"
                continue
            }
            dict set slack $corner $label $group $port $check $value
            incr count
        }
        close $handle
        if {$count == 0} {
            fail "[file tail $file] holds no port slack"
        }
    }
}
if {$failures > 0} {
    puts "liberty-check: FAIL ($failures)"
    exit 1
}

# Compare port by port, and keep each group's worst slack and largest excess
set rows {}
foreach corner $corners {
    set missing 0
    foreach label {flat edge model} {
        if {![dict exists $slack $corner $label]} {
            fail "no $label slack at $corner"
            incr missing
        }
    }
    if {$missing > 0} {
        continue
    }
    set flat [dict get $slack $corner flat]
    set edge [dict get $slack $corner edge]
    set model [dict get $slack $corner model]
    foreach group [lsort [dict keys $flat]] {
        if {![dict exists $model $group] || ![dict exists $edge $group]} {
            fail "$corner, group $group is timed flat only"
            continue
        }
        foreach check {setup hold} {
            set worst [dict create flat "" edge "" model ""]
            set excess ""
            set excess_port ""
            set ports [lsort -unique [concat [dict keys [dict get $flat $group]] [dict keys [dict get $model $group]]]]
            foreach port $ports {
                set values {}
                foreach label {flat edge model} {
                    if {![dict exists [set $label] $group $port $check]} {
                        fail "$corner, $port ($group) has no $check slack in the $label timing"
                        set values {}
                        break
                    }
                    lappend values [dict get [set $label] $group $port $check]
                }
                if {$values eq ""} {
                    continue
                }
                lassign $values flat_value edge_value model_value
                if {"none" in $values} {
                    if {[lsort -unique $values] ne "none"} {
                        fail "$corner, $port ($group) has a $check path in some timings only ($flat_value, $edge_value, $model_value)"
                    }
                    continue
                }
                foreach label {flat edge model} value $values {
                    if {[dict get $worst $label] eq "" || $value < [dict get $worst $label]} {
                        dict set worst $label $value
                    }
                }
                set difference [expr {$model_value - min($flat_value, $edge_value)}]
                if {$excess eq "" || $difference > $excess} {
                    set excess $difference
                    set excess_port $port
                }
                if {$difference > $tolerance} {
                    fail [format "%s, %s (%s) reads %s slack %.3f ps in the model, %.3f ps above the flat timing (%.3f, %.3f with the budgets on the clock edge)" \
                        $corner $port $group $check $model_value $difference $flat_value $edge_value]
                }
            }
            if {$excess eq ""} {
                lappend rows [list $group $corner $check - - - - - -]
                continue
            }
            set model_worst [dict get $worst model]
            set flat_worst [dict get $worst flat]
            lappend rows [list $group $corner $check [format %.3f $model_worst] [format %.3f $flat_worst] \
                [format %+.3f [expr {$model_worst - $flat_worst}]] [format %.3f [dict get $worst edge]] \
                [format %+.3f $excess] $excess_port]
        }
    }
}

# Write the table, in ps
set header [list group corner check model flat difference "flat, edge" "largest excess" port]
set widths {14 6 5 11 11 10 11 14 0}
set lines {}
lappend lines "# Port slack of the Liberty models of $set_name against flat timing, in ps, written by scripts/liberty_compare.tcl"
lappend lines "# model and flat: each group's worst slack. flat, edge: flat timing with the budgets on the clock edge, as in the"
lappend lines "# model's session. largest excess: the most that one port's model slack exceeds the lower flat slack. Tolerance $tolerance ps."
foreach row [concat [list $header] $rows] {
    set text ""
    foreach value $row width $widths {
        append text [format "%-*s " $width $value]
    }
    lappend lines [string trimright $text]
}
set handle [open $table_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join [lrange $lines 3 end] "\n"]
puts "liberty-check: wrote $table_file"

if {$failures > 0} {
    puts "liberty-check: FAIL, $set_name, $failures port checks read more slack in the model than flat, or could not be compared"
    exit 1
}
puts "liberty-check: PASS, $set_name, no port of [join $corners {, }] reads more than $tolerance ps more slack in the model than flat"
exit 0
