# Layout gate for continuous integration

source $::env(FLOW_DIR)/open.tcl
set failures 0

proc fail {message} {
    global failures
    puts "gate: FAIL $message"
    incr failures
}

# Read the open items, one key a line
set pending {}
set pending_file $::env(PENDING_FILE)
if {![file exists $pending_file]} {
    fail "no pending list at $pending_file"
} else {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend pending [lindex [split $line] 0]
    }
    close $channel
}

proc is_pending {key} {
    global pending
    foreach pattern $pending {
        if {[string match $pattern $key]} {
            return 1
        }
    }
    return 0
}

# Find unconstrained endpoints, unclocked registers and loops. check_setup returns 1 when
# it finds none.
puts "gate: checking constraints"
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    fail "the timing setup has unconstrained endpoints, unclocked registers or loops"
}

# Check each macro against the die, the grid and the other macros
puts "gate: checking macros"
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, not 10"
}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![string match *PLACED* [$macro getPlacementStatus]] && [$macro getPlacementStatus] ne "FIRM"} {
        if {[$macro getPlacementStatus] ne "LOCKED"} {
            fail "$name is not placed"
        }
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [string compare [$other getName] $name] <= 0} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Check every supply pin of every instance
puts "gate: checking supplies"
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr unconnected
            if {$unconnected <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$unconnected > 5} {
    fail "[expr {$unconnected - 5}] more supply pins are on no supply net"
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        fail "no supply net $supply"
    } elseif {[llength [$net getBTerms]] == 0} {
        fail "supply net $supply has no block pin"
    }
}

# Check that every signal net with two or more pins is routed
puts "gate: checking routes"
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 5} {
            fail "net [$net getName] is not routed"
        }
    }
}
if {$unrouted > 5} {
    fail "[expr {$unrouted - 5}] more nets are not routed"
}

# Count the router's violation markers
set drc_report $::env(DRC_REPORT)
if {![file exists $drc_report]} {
    fail "no router violation report at $drc_report"
} else {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "gate: $markers router violation markers"
    if {$markers > 0 && ![is_pending "rans_decoder:routing*"]} {
        fail "$markers router violation markers, and none is listed as open"
    }
}

# Time the layout at both corners with extracted parasitics
puts "gate: timing with [file tail $::env(SPEF)]"
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "gate: setup slack %.1f ps, hold slack %.1f ps" $setup $hold]
if {$setup < 0 && ![is_pending "rans_decoder:slack*"]} {
    fail [format "setup slack %.1f ps, and no slack item is listed as open" $setup]
}
if {$hold < 0 && ![is_pending "rans_decoder:slack*"]} {
    fail [format "hold slack %.1f ps, and no slack item is listed as open" $hold]
}

if {$failures > 0} {
    puts "gate: FAIL ($failures)"
    exit 1
}
puts "gate: PASS"
