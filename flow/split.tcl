# Late input split

source $::env(FLOW_DIR)/open.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# Rebuild each clock gate enable that a late port reaches as its two cofactors in the port and a
# select that the port drives. The tree clocks the latent packer's gates about 115 ps ahead of
# the registers that the port budgets count from, and placement's repair leaves latent_ready four
# or five cells deep in their enables. The cofactors do not read the port, so it passes one AO22
# and an inverter, or one AO21 where every value of the cone's leaves (16 at most) shows that the
# enable can only rise with the port.
set split_ports {latent_ready}
set select_cell AO22x2_ASAP7_75t_SL
set rising_select_cell AO21x2_ASAP7_75t_SL
set inverter_cell INVx2_ASAP7_75t_SL
set most_leaves 16
set tie_cells {1 {TIEHIx1_ASAP7_75t_R H} 0 {TIELOx1_ASAP7_75t_R L}}

proc split_fail {text} {
    puts "split: FAIL, $text"
    exit 1
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock] && [output_term $inst] ne "NULL"}
}

proc input_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend terms $term
        }
    }
    return $terms
}

# Find whether a cell's output depends on the root net, through logic cells alone
proc depends {inst} {
    global depends_memo root_net
    set name [$inst getName]
    if {[info exists depends_memo($name)]} {
        return $depends_memo($name)
    }
    set depends_memo($name) 0
    foreach term [input_terms $inst] {
        set net [$term getNet]
        if {$net eq $root_net} {
            set depends_memo($name) 1
            break
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && [is_logic $driver] && [depends $driver]} {
            set depends_memo($name) 1
            break
        }
    }
    if {$depends_memo($name) && [llength [lsearch -all -inline [lmap term [$inst getITerms] {$term isOutputSignal}] 1]] != 1} {
        split_fail "$name lies on the port's path and has more than one output"
    }
    return $depends_memo($name)
}

# Copy a cell with the root net held at a value, after its inputs' copies
proc cofactor_net {inst value} {
    global copy_memo root_net tie_net copy_count
    set key "[$inst getName] $value"
    if {[info exists copy_memo($key)]} {
        return $copy_memo($key)
    }
    set outputs 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            incr outputs
        }
    }
    if {$outputs != 1} {
        split_fail "[$inst getName] has $outputs outputs"
    }
    set connections {}
    foreach term [input_terms $inst] {
        set net [$term getNet]
        set driver [net_driver $net]
        if {$net eq $root_net} {
            set net_name $tie_net($value)
        } elseif {$driver ne "NULL" && [is_logic $driver] && [depends $driver]} {
            set net_name [cofactor_net $driver $value]
        } else {
            set net_name [$net getName]
        }
        lappend connections [[$term getMTerm] getName] $net_name
    }
    incr copy_count
    set name split_cell_${copy_count}_$value
    make_instance $name [[$inst getMaster] getName]
    make_net ${name}_y
    foreach {pin net_name} $connections {
        connect_pin $net_name $name/$pin
    }
    connect_pin ${name}_y $name/[[[output_term $inst] getMTerm] getName]
    place_near $name $inst
    set copy_memo($key) ${name}_y
    return ${name}_y
}

proc place_near {name inst} {
    global new_cells
    set cell [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
}

# Evaluate a cell's output from its input nets, by its Liberty function
proc cell_value {inst values} {
    global functions
    set master [[$inst getMaster] getName]
    if {![info exists functions($master)]} {
        set output [[[output_term $inst] getMTerm] getName]
        set function [get_property [lindex [get_lib_pins */$master/$output] 0] function]
        if {$function eq ""} {
            split_fail "$master/$output has no function"
        }
        set functions($master) [string map {* && + ||} $function]
    }
    set expression $functions($master)
    foreach term [input_terms $inst] {
        set pin [[$term getMTerm] getName]
        regsub -all "\\m$pin\\M" $expression [dict get $values [[$term getNet] getName]] expression
    }
    expr $expression
}

# Evaluate a net of the enable's cone, with the root net and the leaves given
proc cone_value {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set driver [net_driver $net]
    set inputs [dict create]
    foreach term [input_terms $driver] {
        set input [$term getNet]
        dict set inputs [$input getName] [cone_value $input $values]
    }
    cell_value $driver $inputs
}

# List the nets that the root's cone into a cell reads besides the root
proc cone_leaves {inst} {
    global root_net
    set leaves {}
    foreach term [input_terms $inst] {
        set net [$term getNet]
        set driver [net_driver $net]
        if {$net eq $root_net} {
            continue
        } elseif {$driver ne "NULL" && [is_logic $driver] && [depends $driver]} {
            lappend leaves {*}[cone_leaves $driver]
        } else {
            lappend leaves [$net getName]
        }
    }
    lsort -unique $leaves
}

# Find whether the enable can only rise with the root, over every value of its leaves
proc rises_with_root {driver} {
    global root_net most_leaves
    set leaves [cone_leaves $driver]
    if {[llength $leaves] > $most_leaves} {
        return 0
    }
    set enable_net [[output_term $driver] getNet]
    for {set code 0} {$code < (1 << [llength $leaves])} {incr code} {
        set values [dict create]
        set bit 0
        foreach leaf $leaves {
            dict set values $leaf [expr {($code >> $bit) & 1}]
            incr bit
        }
        dict set values [$root_net getName] 0
        set low [cone_value $enable_net $values]
        dict set values [$root_net getName] 1
        set high [cone_value $enable_net $values]
        if {$low && !$high} {
            return 0
        }
    }
    return 1
}

set new_cells {}
set copy_count 0
set split_count 0
set cone_cells {}
foreach port $split_ports {
    # Find the root, the port's buffer output or else the port's net
    set port_net [[$block findBTerm $port] getNet]
    set root_net $port_net
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set root_net [[output_term [[lindex $loads 0] getInst]] getNet]
    }
    array unset depends_memo
    array unset copy_memo

    # Find the clock gates whose enable depends on the port
    set gates {}
    set seen [dict create]
    set frontier [list $root_net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[is_logic $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "ENA"} {
                    lappend gates $inst
                }
            }
        }
        set frontier $next
    }
    puts "split: $port reaches [llength $gates] clock gate enables"

    foreach gate $gates {
        set gate_name [$gate getName]
        set enable_term [$gate findITerm ENA]
        set enable_net [$enable_term getNet]
        set driver [net_driver $enable_net]
        if {$driver eq "NULL" || ![is_logic $driver] || ![depends $driver]} {
            split_fail "$gate_name/ENA is not driven by logic that reads $port"
        }

        # Place ties of both values beside the gate
        incr split_count
        foreach value {1 0} {
            lassign [dict get $tie_cells $value] master pin
            set name split_tie_${split_count}_$value
            make_instance $name $master
            make_net ${name}_y
            connect_pin ${name}_y $name/$pin
            place_near $name $gate
            set tie_net($value) ${name}_y
        }

        # Build the cofactors of the enable and the select that the port drives
        set high [cofactor_net $driver 1]
        set low [cofactor_net $driver 0]
        set select split_select_$split_count
        set rising [rises_with_root $driver]
        make_instance $select [expr {$rising ? $rising_select_cell : $select_cell}]
        make_net ${select}_y
        connect_pin [$root_net getName] $select/A1
        connect_pin $high $select/A2
        if {$rising} {
            connect_pin $low $select/B
        } else {
            # One inverter of the port for every select that needs it, beside the first
            set inverter split_inverter_$port
            if {[$block findInst $inverter] eq "NULL"} {
                make_instance $inverter $inverter_cell
                make_net ${inverter}_y
                connect_pin [$root_net getName] $inverter/A
                connect_pin ${inverter}_y $inverter/Y
                place_near $inverter $gate
            }
            connect_pin ${inverter}_y $select/B1
            connect_pin $low $select/B2
        }
        connect_pin ${select}_y $select/Y
        place_near $select $gate
        disconnect_pin [$enable_net getName] $gate_name/ENA
        connect_pin ${select}_y $gate_name/ENA
        lappend cone_cells [$driver getName]
        puts "split: $gate_name/ENA now selected by $port\
            ([expr {$rising ? "rises with it, AO21" : "AO22"}]), old driver [$driver getName]"
    }
}

# Remove the ties that no copy reads, where copies made for an earlier gate served
foreach inst [$block getInsts] {
    if {[string match split_tie_* [$inst getName]] && [llength [[[output_term $inst] getNet] getITerms]] == 1} {
        set out_name [[[output_term $inst] getNet] getName]
        delete_instance [$inst getName]
        delete_net $out_name
        puts "split: [$inst getName] removed, nothing reads it"
    }
}

# Remove the old cone where nothing reads it any more
set removed 0
while {[llength $cone_cells] > 0} {
    set next {}
    foreach name $cone_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set outputs [lsearch -all -inline [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ?*]
        if {[llength $outputs] != 1} {
            continue
        }
        set out [[lindex $outputs 0] getNet]
        set readers 0
        foreach term [$out getITerms] {
            if {[$term isInputSignal]} {
                incr readers
            }
        }
        if {$readers > 0 || [$out getBTerms] ne ""} {
            continue
        }
        foreach term [input_terms $inst] {
            set source [net_driver [$term getNet]]
            if {$source ne "NULL" && [is_logic $source] && ![$source isDoNotTouch]} {
                lappend next [$source getName]
            }
        }
        set out_name [$out getName]
        delete_instance $name
        delete_net $out_name
        incr removed
    }
    set cone_cells [lsort -unique $next]
}
puts "split: [llength $new_cells] cells added, $removed removed"

# Legalize the new cells with every other cell held in place
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
check_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

# Reports
report_checks -path_delay max -from [get_ports $split_ports] -group_path_count 10 -format end \
    -corner ss > $report_dir/split_setup.txt
report_checks -path_delay max -from [get_ports $split_ports] -fields {fanout cap slew} -digits 1 \
    -corner ss >> $report_dir/split_setup.txt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
