# Scan flop swap

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Return the driving pin of a net, looking through buffers and inverters, and through
# clock gates when gates is 1; a port is returned as its terminal
proc source_of {net gates} {
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return $term
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[regexp {^(BUF|INV|HB)} $name]} {
            set input "A"
        } elseif {$gates && [regexp {^ICG} $name]} {
            set input "CLK"
        } else {
            return $driver
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return ""
}

# Return the sinks of a net, looking through buffers and inverters
proc sinks_of {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[sinks_of [$output getNet]]
            }
        } else {
            lappend found $term
        }
    }
    foreach term [$net getBTerms] {
        lappend found $term
    }
    return $found
}

# Sort the flops into clock domains by the port that clocks them
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_} [[$inst getMaster] getName]]} {
        set clock [source_of [[$inst findITerm CLK] getNet] 1]
        if {$clock eq "" || [$clock getTypeName] ne "dbBTerm"} {
            error "scan: no clock port found for [$inst getName]"
        }
        dict set domain $inst [$clock getName]
        lappend flops $inst
    }
}

# Leave every synchronizer stage but the last out of the chains, so that each such stage
# feeds only the next flop of its synchronizer. A first stage takes a flop of the other
# domain or an asynchronous port straight on its data pin.
set excluded {}
foreach inst $flops {
    set from [source_of [[$inst findITerm D] getNet] 0]
    if {$from eq ""} {
        continue
    }
    if {[$from getTypeName] eq "dbBTerm"} {
        set first [expr {[$from getName] in $asynchronous_ports}]
    } else {
        set other [$from getInst]
        set first [expr {[dict exists $domain $other] && [dict get $domain $other] ne [dict get $domain $inst]}]
    }
    if {!$first} {
        continue
    }
    set stage $inst
    for {set depth 1} {$depth < 3} {incr depth} {
        set sinks [sinks_of [[$stage findITerm QN] getNet]]
        if {[llength $sinks] != 1 || [[lindex $sinks 0] getTypeName] ne "dbITerm"} {
            break
        }
        set next [[lindex $sinks 0] getInst]
        if {![dict exists $domain $next] || [[lindex $sinks 0] getMTerm] ne [[$next findITerm D] getMTerm]} {
            break
        }
        lappend excluded $stage
        set stage $next
    }
}
puts "scan: [llength $flops] flops, [llength $excluded] synchronizer stages left out of the chains"

# Replace each remaining flop by the scan flop of its size and flavour under the same name,
# tie its scan enable and record its domain for the stitching after placement. The masters
# differ in pins, so the instance is made anew rather than swapped.
set swapped 0
foreach inst $flops {
    if {$inst in $excluded} {
        continue
    }
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size flavour
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    lassign [$inst getLocation] x y
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    odb::dbStringProperty_create $scan_flop scan_domain [dict get $domain $inst]
    incr swapped
}
puts "scan: $swapped flops swapped"

# Join the new flops to the supply nets
global_connect

write_db $::env(STAGE_OUT)
