# Abstract check

lassign $argv lef supply_layer
if {$lef eq "" || $supply_layer eq ""} {
    puts stderr "usage: tclsh check_abstract.tcl LEF SUPPLY_LAYER"
    exit 2
}
if {![file readable $lef]} {
    puts "abstract: FAIL, no abstract $lef"
    exit 1
}
set handle [open $lef]
set text [read $handle]
close $handle

# Count the shapes of each pin by layer, and the obstructed layers
set pins [dict create]
set uses [dict create]
set obstructions {}
set pin ""
set layer ""
set in_obstruction 0
foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            dict set uses $pin SIGNAL
        }
        USE {
            if {$pin ne ""} {
                dict set uses $pin [lindex $words 1]
            }
        }
        OBS {
            set in_obstruction 1
        }
        LAYER {
            set layer [lindex $words 1]
            if {$in_obstruction} {
                lappend obstructions $layer
            }
        }
        RECT - POLYGON {
            if {$pin ne "" && !$in_obstruction} {
                dict update pins $pin shapes {
                    dict incr shapes $layer
                }
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            } elseif {$in_obstruction && [llength $words] == 1} {
                set in_obstruction 0
            }
        }
    }
}

# Report the signal pins by layer
set signal_layers [dict create]
dict for {name shapes} $pins {
    if {[dict get $uses $name] eq "SIGNAL"} {
        dict for {layer count} $shapes {
            dict incr signal_layers $layer
        }
    }
}
puts "abstract: [dict size $pins] pins; signal pins by layer: [join [lmap {layer count} $signal_layers {list $layer $count}] {, }]"
puts "abstract: obstructions on [join $obstructions {, }]"

# Every supply pin must lie on the supply layer alone
set failures 0
foreach use {POWER GROUND} {
    set found 0
    dict for {name kind} $uses {
        if {$kind ne $use} {
            continue
        }
        incr found
        set shapes [dict get $pins $name]
        puts "abstract: $name ($use) [join [lmap {layer count} $shapes {list $count shapes on $layer}] {, }]"
        foreach layer [dict keys $shapes] {
            if {$layer ne $supply_layer} {
                puts "abstract: FAIL, $name has shapes on $layer, not only on $supply_layer"
                incr failures
            }
        }
    }
    if {$found == 0} {
        puts "abstract: FAIL, no $use pin"
        incr failures
    }
}
if {$failures > 0} {
    exit 1
}
puts "abstract: PASS, supply pins on $supply_layer only"
