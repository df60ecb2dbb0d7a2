# Functional ECO on the routed layout

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]

# Read the patch
source $::env(ECO_PATCH)
set patch $eco_patch
puts "functional eco: [llength [dict get $patch changed]] register inputs changed, [llength [dict get $patch cells]] gates to add"

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "functional eco: instance $name is not in the layout"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# Return each net's pins with the places and masters of their cells
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms [$inst getName] [[$term getMTerm] getName] [$inst getLocation] \
                [[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins]

# Time the release's layout on its own parasitics, for the report
set spef [file rootname $::env(STAGE_IN)].spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# Take the fillers out, so that the new gates find free sites. The decaps stay, since
# remove_fillers would take them as well.
set fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "functional eco: $fillers fillers taken out"
global_route -start_incremental

# Net that a source of the patch names
proc source_net {source new_nets} {
    set block [ord::get_db_block]
    switch [dict get $source kind] {
        new {
            return [dict get $new_nets [dict get $source instance] [dict get $source pin]]
        }
        register - gate {
            set iterm [find_iterm [find_inst [dict get $source instance]] [dict get $source pin]]
            set net [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm [dict get $source name]]
            if {$bterm eq "NULL"} {
                error "functional eco: port [dict get $source name] is not in the layout"
            }
            set net [$bterm getNet]

            # Take the input port's buffer output, so that the port keeps its one buffer
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [$::db findMaster $::port_buffer]} {
                set net [[find_iterm [[lindex $loads 0] getInst] Y] getNet]
            }
        }
        default {
            error "functional eco: unknown source kind [dict get $source kind]"
        }
    }
    if {$net eq "NULL"} {
        error "functional eco: source $source has no net in the layout"
    }
    return $net
}

# Create the new gates and their output nets
set new_nets [dict create]
set added {}
foreach cell [dict get $patch cells] {
    set name [dict get $cell name]
    set master [$db findMaster [dict get $cell cell]]
    if {$master eq "NULL"} {
        error "functional eco: no master [dict get $cell cell]"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "functional eco: instance $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    dict for {pin net_name} [dict get $cell outputs] {
        set net [odb::dbNet_create $block $net_name]
        [find_iterm $inst $pin] connect $net
        dict set new_nets $name $pin $net
    }
}

# Connect their inputs
foreach cell [dict get $patch cells] {
    set inst [find_inst [dict get $cell name]]
    dict for {pin source} [dict get $cell inputs] {
        [find_iterm $inst $pin] connect [source_net $source $new_nets]
    }
}

# Move each changed register input to its new cone
set released {}
foreach entry [dict get $patch reconnect] {
    set iterm [find_iterm [find_inst [dict get $entry instance]] [dict get $entry pin]]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net [dict get $entry source] $new_nets]
    lappend released $old_net
    puts "functional eco: [dict get $entry instance]/[dict get $entry pin] moved from [$old_net getName]"
}

# Sweep the gates that no longer drive anything, and their nets
set removed {}
while {[llength $released] > 0} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] == 0} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] [$master getName] [$inst getLocation]]
        odb::dbInst_destroy $inst
        lappend released {*}$inputs
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}
puts "functional eco: [llength $removed] gates swept"

# Place the new gates beside the register they feed, with every other cell held where it is
set anchor [find_inst [dict get [lindex [dict get $patch reconnect] 0] instance]]
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach inst $added {
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route again every net whose pins changed or whose cells moved
set touched {}
dict for {name terms} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched $name
    }
}
puts "functional eco: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1

# Repair antennas on the new wires, and route once more if diodes went in
check_antennas -report_file $report_dir/eco_antenna.txt
if {[repair_antennas]} {
    detailed_route -output_drc $report_dir/eco_drc_antenna.rpt -droute_end_iter $eco_iterations -verbose 1
}

# Restore fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Record what the ECO touched
set handle [open $report_dir/eco_changes.txt w]
puts $handle "# gates added"
foreach inst $added {
    puts $handle "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $handle "# gates swept"
foreach entry $removed {
    puts $handle "removed [join $entry]"
}
puts $handle "# nets routed again"
foreach name [lsort $touched] {
    puts $handle "rerouted $name"
}
close $handle

write_db $::env(STAGE_OUT)
