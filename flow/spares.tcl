# Spare cells

# Island mixes. Every island has a tie-low cell that holds all its spare inputs.
set spare_full {
    inverter INVx2_ASAP7_75t_SL
    inverter INVx2_ASAP7_75t_SL
    inverter INVx2_ASAP7_75t_SL
    buffer BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_SL
    nor2 NOR2x1_ASAP7_75t_SL
    aoi22 AOI22x1_ASAP7_75t_SL
    oai22 OAI22x1_ASAP7_75t_SL
    mux AO22x1_ASAP7_75t_SL
    flop SDFHx1_ASAP7_75t_L
    tie_high TIEHIx1_ASAP7_75t_L
}
set spare_small {
    inverter INVx2_ASAP7_75t_SL
    nand2 NAND2x1_ASAP7_75t_SL
    nor2 NOR2x1_ASAP7_75t_SL
    aoi22 AOI22x1_ASAP7_75t_SL
    oai22 OAI22x1_ASAP7_75t_SL
}
set spare_dense {
    inverter INVx2_ASAP7_75t_SL
    nand2 NAND2x1_ASAP7_75t_SL
    nor2 NOR2x1_ASAP7_75t_SL
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 24
set spare_ring_islands 2

# Grid and reach, in um
set spare_pitch 28.0
set spare_reach_all 15.0
set spare_reach_full 29.0
set spare_dense_share 0.30

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Collect the SRAM keep-outs, and the logic cells outside them. Global placement leaves a few
# cells over the SRAMs, which legalization moves out.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set inside 0
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend logic $x $y [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# From release 1.4, count each input port as a logic cell of no area, since the clock tree step
# puts back its buffer beside the pin, and keep common kinds 1 um closer than before, since the
# clock tree's leaf buffers land at their sinks' centre, up to 5.4 um beyond their reach here
if {[info exists ::env(FLOW_POWER)]} {
    foreach port [$block getBTerms] {
        if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT"} {
            continue
        }
        set box [$port getBBox]
        lappend logic [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 0.0
    }
    set spare_reach_all 14.0
}
puts "spares: [expr {[llength $logic] / 3}] logic cells, [llength $keepouts] SRAM keep-outs"

proc spare_free {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 3.0 && $x < $x1 + 3.0 && $y > $y0 - 0.3 && $y < $y1 + 0.3} {
            return 0
        }
    }
    return 1
}
proc spare_clamp {x y} {
    list [expr {min(max($x, $::core_x0 + 3.0), $::core_x1 - 3.0)}] \
        [expr {min(max($y, $::core_y0 + 0.5), $::core_y1 - 0.5)}]
}

# Place the grid's islands outside the keep-outs: full islands at the centres of the grid's
# squares, small ones at its corners, the core's edges included
set islands {}
for {set x $core_x0} {$x < $core_x1 + $spare_pitch / 2} {set x [expr {$x + $spare_pitch}]} {
    for {set y $core_y0} {$y < $core_y1 + $spare_pitch / 2} {set y [expr {$y + $spare_pitch}]} {
        foreach {kind offset} [list small 0.0 full [expr {$spare_pitch / 2}]] {
            lassign [spare_clamp [expr {$x + $offset}] [expr {$y + $offset}]] px py
            if {[spare_free $px $py]} {
                lappend islands [list $kind $px $py]
            }
        }
    }
}
set grid_count [llength $islands]

# Track each logic cell's distance to the nearest island of every kind and of a full one
set count [expr {[llength $logic] / 3}]
set reach_all [lrepeat $count 1e9]
set reach_full [lrepeat $count 1e9]
proc spare_cover {kind px py} {
    for {set index 0} {$index < $::count} {incr index} {
        set x [lindex $::logic [expr {3 * $index}]]
        set y [lindex $::logic [expr {3 * $index + 1}]]
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < [lindex $::reach_all $index]} {
            lset ::reach_all $index $distance
        }
        if {$kind eq "full" && $distance < [lindex $::reach_full $index]} {
            lset ::reach_full $index $distance
        }
    }
}

# From release 1.4, put a small island at the core edge in each channel between two SRAMs, where
# legalization crowds the cells that global placement left over the SRAMs
if {[info exists ::env(FLOW_POWER)]} {
    foreach first $keepouts {
        foreach second $keepouts {
            lassign $first ax0 ay0 ax1 ay1
            lassign $second bx0 by0 bx1 by1
            if {$bx0 - $ax1 < 3.0 || $bx0 - $ax1 > $spare_pitch || $by0 > $ay1 || $ay0 > $by1} {
                continue
            }
            set x [expr {($ax1 + $bx0) / 2.0}]
            foreach {edge y} [list [expr {max($ay0, $by0) - $core_y0}] [expr {$core_y0 + 1.0}] \
                    [expr {$core_y1 - min($ay1, $by1)}] [expr {$core_y1 - 1.0}]] {
                if {$edge < 5.0 && [spare_free $x $y]} {
                    lappend islands [list small {*}[spare_clamp $x $y]]
                    puts [format "spares: channel island at %.1f %.1f" {*}[spare_clamp $x $y]]
                }
            }
        }
    }
}

foreach island $islands {
    spare_cover {*}$island
}

# Add islands where a logic cell is still out of reach, at the free place nearest that cell
proc spare_farthest {reach limit} {
    set worst -1
    set worst_distance $limit
    for {set index 0} {$index < $::count} {incr index} {
        if {[lindex $reach $index] > $worst_distance} {
            set worst $index
            set worst_distance [lindex $reach $index]
        }
    }
    return $worst
}
proc spare_near {index} {
    set x [lindex $::logic [expr {3 * $index}]]
    set y [lindex $::logic [expr {3 * $index + 1}]]
    for {set step 0} {$step <= 40} {incr step} {
        for {set dx -$step} {$dx <= $step} {incr dx} {
            foreach dy [lsort -unique [list [expr {$step - abs($dx)}] [expr {abs($dx) - $step}]]] {
                lassign [spare_clamp [expr {$x + $dx * 0.5}] [expr {$y + $dy * 0.5}]] px py
                if {[spare_free $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    puts "spares: no free place within 20 um of the logic cell at $x $y"
    return {}
}
foreach {kind reach limit} {full reach_full spare_reach_full small reach_all spare_reach_all} {
    while {[set worst [spare_farthest [set $reach] [set $limit]]] >= 0} {
        set place [spare_near $worst]
        if {$place eq ""} {
            lset $reach $worst 0.0
            continue
        }
        set island [list $kind {*}$place]
        lappend islands $island
        spare_cover {*}$island

        # Give up on a cell whose nearest free place is itself out of reach, such as a port pin
        # beside an SRAM
        if {[lindex [set $reach] $worst] > [set $limit]} {
            puts "spares: the logic cell at [lrange $::logic [expr {3 * $worst}] [expr {3 * $worst + 1}]] stays out of reach"
            lset $reach $worst 0.0
        }
    }
}
puts "spares: [llength $islands] islands, [expr {[llength $islands] - $grid_count}] of them added for reach"

# Give the full islands nearest the ring node a flop on the ring clock as well
set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach inst [$block getInsts] {
    if {[string match u_ring_node* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set ring_x [expr {$ring_x + $x / double($dbu)}]
        set ring_y [expr {$ring_y + $y / double($dbu)}]
        incr ring_count
    }
}
set ring_x [expr {$ring_x / $ring_count}]
set ring_y [expr {$ring_y / $ring_count}]
set ranked {}
foreach island $islands {
    lassign $island kind px py
    if {$kind eq "full"} {
        lappend ranked [list [expr {abs($px - $ring_x) + abs($py - $ring_y)}] $island]
    }
}
set ring_islands [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_ring_islands - 1}]] {
    lindex $entry 1
}]

# Create each island's cells abutting in one row, centred on its point. The scan flops join
# the chains of their clock when the chains are stitched.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set window [expr {$spare_pitch / 2}]
set spare_count 0
set island_counts [dict create]
set tie_count 0
set number 0
foreach island $islands {
    lassign $island kind px py
    set cells [set spare_$kind]
    set area 0.0
    foreach {x y cell_area} $logic {
        if {abs($x - $px) < $window && abs($y - $py) < $window} {
            set area [expr {$area + $cell_area}]
        }
    }
    if {$area >= $spare_dense_share * $spare_pitch * $spare_pitch} {
        lappend cells {*}$spare_dense
        dict incr island_counts dense
    }
    dict incr island_counts $kind
    if {$island in $ring_islands} {
        lappend cells ring_flop [dict get $spare_full flop]
    }

    # Make the spares, then tie their inputs in groups of at most spare_tie_fanout
    set members {}
    set tied {}
    set index [dict create]
    foreach {name master_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        dict incr index $name
        set inst [odb::dbInst_create $block $master spare${number}_${name}[dict get $index $name]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [$inst findITerm [$mterm getName]]
            switch [$mterm getName] {
                CLK {
                    $pin connect [dict get $clock_nets [expr {$name eq "ring_flop" ? "ring_clk" : "clk"}]]
                }
                SE {
                    $pin connect $scan_enable
                }
                SI {
                }
                default {
                    lappend tied $pin
                }
            }
        }
        if {[string match *flop $name]} {
            odb::dbStringProperty_create $inst scan_domain [expr {$name eq "ring_flop" ? "ring_clk" : "clk"}]
        }
        lappend members $inst
        incr spare_count
    }
    set ties {}
    for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
        set tie_number [expr {[llength $ties] + 1}]
        set tie_net [odb::dbNet_create $block spare${number}_low$tie_number]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] spare${number}_tie_low$tie_number]
        [$tie findITerm L] connect $tie_net
        foreach pin [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] {
            $pin connect $tie_net
        }
        $tie_net setDoNotTouch 1
        lappend ties $tie
        incr tie_count
    }

    # Keep repair off every spare but the flops, which the tree builder must be free to clock
    foreach inst [concat $ties $members] {
        if {![string match *flop* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }

    # Set the row down with a tie at each end
    set row_cells [concat [lrange $ties 0 0] $members [lrange $ties 1 end]]
    set width 0
    foreach inst $row_cells {
        incr width [[$inst getMaster] getWidth]
    }
    set row [expr {round(($py * $dbu - [$core yMin]) / $row_dbu)}]
    set y [expr {[$core yMin] + $row * $row_dbu}]
    set orient [dict get $row_orients $y]
    set x [expr {[$core xMin] + round(($px * $dbu - $width / 2.0 - [$core xMin]) / $site_dbu) * $site_dbu}]
    foreach inst $row_cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr number
}
global_connect
puts "spares: $spare_count spare cells and $tie_count tie-low cells in $number islands ($island_counts)"
