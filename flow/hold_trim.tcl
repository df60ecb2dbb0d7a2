# Hold buffer trim

set dbu [$block getDbUnitsPerMicron]

# Position of a hold buffer in its chain, counted from the chain's source
proc hold_chain_position {inst} {
    set position 0
    while 1 {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^hold(_restored)?[0-9]*$} [[$driver getInst] getName]]} {
            return $position
        }
        set inst [$driver getInst]
        incr position
    }
}

# Collect the hold buffers on paths short of setup
set trim_candidates {}
set trim_total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold(_restored)?[0-9]*$} [$inst getName]]} {
        continue
    }
    incr trim_total
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack < $hold_trim_setup} {
        lappend trim_candidates [list [hold_chain_position $inst] $slack [$inst getName]]
    }
}
set trim_candidates [lsort -index 0 -integer [lsort -index 1 -real $trim_candidates]]
puts [format "hold-trim: %d hold buffers, %d on paths under %.0f ps of setup" \
    $trim_total [llength $trim_candidates] $hold_trim_setup]

# Take each off in turn from the port side, and put it back where hold breaks. A session of SS
# and FF gives the worse corner of each slack, which is SS for setup and FF for hold.
set trim_removed 0
set trim_restored 0
foreach candidate $trim_candidates {
    lassign $candidate position before name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set output [get_pins $name/Y]
    set setup [get_property $output slack_max]
    if {$setup >= $hold_trim_setup} {
        continue
    }
    set hold [get_property $output slack_min]
    set master [[$inst getMaster] getName]
    set input_net [[$inst findITerm A] getNet]
    set location [$inst getLocation]
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
        puts "hold-trim: $name ($master) cannot be removed and stays"
        continue
    }
    estimate_parasitics -global_routing
    set load_pins [get_pins $loads]
    set worst [tcl::mathfunc::min {*}[lmap pin $load_pins {get_property $pin slack_min}]]
    if {$worst < $hold_floor} {
        set restored [insert_buffer -buffer_cell $master -load_pins $load_pins \
            -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
            -buffer_name hold_restored -net_name hold_restored]
        estimate_parasitics -global_routing
        incr trim_restored
        puts [format "hold-trim: %s (%s, position %d) put back, FF hold %.1f ps without it" \
            $name $master $position $worst]
    } else {
        incr trim_removed
        puts [format "hold-trim: %s (%s, position %d) removed, setup %.1f ps, FF hold %.1f -> %.1f ps" \
            $name $master $position $setup $hold $worst]
    }
}
puts "hold-trim: $trim_removed removed, $trim_restored put back, [expr {$trim_total - $trim_removed}] kept"
