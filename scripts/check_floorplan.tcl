# Floorplan and scan check

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Outline: a 2:1 die, long side east-west
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
puts [format "check: die %.3f x %.3f um, ratio %.3f" $die_width $die_height $ratio]
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
    fail [format "die ratio %.3f is not %.1f:1 east-west" $ratio $aspect_ratio]
}

# Utilization: cells, taps and macros over the core. Cells only grow after synthesis, so a
# placed design below the specification's figure was sized from something else.
set spec_utilization 0.62
if {[info exists ::env(FLOW_COMPACT)]} {
    set spec_utilization 0.70
}
if {$utilization != $spec_utilization} {
    fail "flow setting utilization $utilization is not the specification's $spec_utilization"
}
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilization [expr {$area / $core_area}]
puts [format "check: core %.3f x %.3f um, utilization %.1f%%" [microns [$core dx]] [microns [$core dy]] \
    [expr {100.0 * $placed_utilization}]]
if {$placed_utilization < $spec_utilization - 0.005} {
    fail [format "utilization %.1f%% is below the %.0f%% that sized the core" \
        [expr {100.0 * $placed_utilization}] [expr {100.0 * $spec_utilization}]]
}

# Starting utilization of a compact outline: the cells at scan size and the macros that sized
# the core fill at most 70% of it, and would fill more of a 2:1 core one row lower
if {[info exists ::env(FLOW_COMPACT)]} {
    set start_area 0.0
    foreach name {start_cell_area start_macro_area} {
        set property [odb::dbDoubleProperty_find $block $name]
        if {$property eq "NULL"} {
            fail "the floorplan recorded no $name"
            continue
        }
        set start_area [expr {$start_area + [$property getValue]}]
    }
    set start_utilization [expr {$start_area / $core_area}]
    set lower_height [expr {[microns [$core dy]] - $row_height}]
    set lower_width [expr {floor(($aspect_ratio * ($lower_height + 2.0 * $core_margin) - 2.0 * $core_margin) \
        / $site_width + 1e-6) * $site_width}]
    set lower_utilization [expr {$start_area / ($lower_height * $lower_width)}]
    puts [format "check: starting utilization %.2f%% (%.1f um2 of cells and macros), %.2f%% one row lower" \
        [expr {100.0 * $start_utilization}] $start_area [expr {100.0 * $lower_utilization}]]
    if {$start_utilization > $spec_utilization || $lower_utilization <= $spec_utilization} {
        fail [format "starting utilization %.2f%% is not the least 2:1 core at %.0f%%" \
            [expr {100.0 * $start_utilization}] [expr {100.0 * $spec_utilization}]]
    }
}

# Keep-outs: no cell inside a macro's halo
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies inside the halo of [$macro getName]"
            }
        }
    }
}
puts "check: [llength $macros] macros, $intruders cells inside their halos"

# Macros: CDF SRAMs flush with the north or south edge, lanes 0 to 3 west of the middle and
# 4 to 7 east, each with its pin edge towards its own lane's cells. Stream buffers face each
# other across the middle.
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set pin_edge_west {R0 MX}
set lane_cells {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    dict set lane_cells $lane {sum 0.0 count 0}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp {^g_lane\\?\[([0-9]+)} [$inst getName] -> lane]} {
        lassign [$inst getLocation] x y
        dict set lane_cells $lane sum [expr {[dict get $lane_cells $lane sum] + $x}]
        dict set lane_cells $lane count [expr {[dict get $lane_cells $lane count] + 1}]
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[[$macro getMaster] getName] eq $stream_macro} {
        set faces_middle [expr {($center < $middle) == ($orientation ni $pin_edge_west)}]
        if {!$faces_middle} {
            fail "$name ($orientation) does not face its pins to the hub channel"
        }
        continue
    }
    regexp {g_lane\\?\[([0-9]+)} $name -> lane
    if {($lane < $lanes / 2) != ($center < $middle)} {
        fail "$name lies on the wrong side of the hub"
    }
    set north_gap [microns [expr {[$core yMax] - [$box yMax]}]]
    set south_gap [microns [expr {[$box yMin] - [$core yMin]}]]
    if {min($north_gap, $south_gap) > 0.1} {
        fail "$name is not flush with the north or south edge"
    }
    set count [dict get $lane_cells $lane count]
    set logic_x [expr {[dict get $lane_cells $lane sum] / max($count, 1)}]
    set logic_west [expr {$logic_x < $center}]
    set pins_west [expr {$orientation in $pin_edge_west}]
    puts [format "check: %s %s, lane cells at x %.1f um, macro at x %.1f um" $name $orientation \
        [microns $logic_x] [microns $center]]
    if {$count == 0 || $logic_west != $pins_west} {
        fail "$name ($orientation) does not face its pins to lane $lane's cells"
    }
}

# Pin sides
proc pin_side {term} {
    global block
    set die [$block getDieArea]
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    }
    return north
}
set sides {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend sides "scan_in\[$chain\]" west "scan_out\[$chain\]" east
}
lappend sides "scan_in\[$ring_chain\]" south "scan_out\[$ring_chain\]" south scan_en south
lappend sides clk south rst_n south ring_clk south ring_rst_n south
set misplaced 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $sides $name]} {
        set want [dict get $sides $name]
    } elseif {[regexp {^(stream_|param_)} $name]} {
        set want west
    } elseif {[regexp {^latent_} $name]} {
        set want east
    } elseif {[regexp {^ring_} $name]} {
        set want south
    } else {
        fail "port $name has no side in the plan"
        continue
    }
    set side [pin_side $term]
    if {$side ne $want} {
        fail "port $name is on the $side edge, not the $want edge"
        incr misplaced
    }
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$layer > 7} {
        fail "port $name is above M7"
    }
}
set corner_distance [microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]]
if {$corner_distance > 10.0} {
    fail [format "clk is %.1f um from the southwest corner" $corner_distance]
}
puts "check: [llength [$block getBTerms]] ports, $misplaced off their side"

# Routing layers: signals on M7 at most, supply pins on M9
if {[scan [lindex [split $signal_layers -] 1] M%d] > 7 || [scan [lindex [split $clock_layers -] 1] M%d] > 7} {
    fail "routing layers $signal_layers and $clock_layers reach above M7"
}
foreach supply {VDD VSS} {
    set layers {}
    foreach pin [[$block findBTerm $supply] getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort -unique $layers] ne {M9}} {
        fail "$supply pins lie on [lsort -unique $layers], not M9 alone"
    }
}

# Scan chains: follow each from its input port to its output port through buffers
proc next_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[next_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend found $term
        }
    }
    foreach term [$net getBTerms] {
        lappend found $term
    }
    return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    }
}
set chains_ok 0
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set first_x ""
    set ended 0
    while {$length <= [dict size $scan_flops]} {
        set next ""
        foreach term [next_loads $net] {
            if {[$term getTypeName] eq "dbBTerm"} {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$term getMTerm] getName] eq "SI"} {
                set next [$term getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        if {[dict get $scan_flops $next]} {
            fail "chain $chain meets [$next getName] a second time"
            break
        }
        dict set scan_flops $next 1
        lappend domains [[odb::dbStringProperty_find $next scan_domain] getValue]
        lassign [$next getLocation] x y
        if {$first_x eq ""} {
            set first_x $x
        }
        set last_x $x
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    set want [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    if {!$ended || $length == 0} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    } elseif {$domains ne $want} {
        fail "chain $chain holds flops of $domains, not $want alone"
    } elseif {$chain != $ring_chain && $first_x > $last_x} {
        fail "chain $chain runs east to west"
    } else {
        incr chains_ok
    }
    puts "check: chain $chain has $length flops"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
    fail "$unchained scan flops are on no chain"
}
puts "check: $chains_ok of [expr {$ring_chain + 1}] chains whole, $unchained scan flops unchained"

if {$failures > 0} {
    puts "check: FAIL ($failures)"
    exit 1
}
puts "check: PASS"
