# Decoupling capacitance

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
estimate_parasitics -placement

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# Target areas, each a box in database units with its kind
set targets {}

# Beside every SRAM, whose supply pins are M4 bars across its whole width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [to_dbu $decap_sram_margin]
        lappend targets [list sram [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# Along the clock trunk: north from the clock pin to the centre line, then east to the last
# trunk buffer
set trunk_x {}
set trunk_y {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend trunk_x [$box xCenter]
        lappend trunk_y [$box yCenter]
    }
}
if {[llength $trunk_x] < 2} {
    error "decap: found [llength $trunk_x] clock trunk buffers, expected at least 2"
}
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [$pin_box xCenter]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set hub_x [tcl::mathfunc::max {*}$trunk_x]
set margin [to_dbu $decap_trunk_margin]
lappend targets [list trunk [expr {$pin_x - $margin}] [$core yMin] [expr {$pin_x + $margin}] \
    [expr {$centre_y + $margin}]]
lappend targets [list trunk [expr {$pin_x - $margin}] [expr {$centre_y - $margin}] \
    [expr {$hub_x + $margin}] [expr {$centre_y + $margin}]]

# Around each stall source and every clock gate whose enable it reaches
set stall_cells {}
foreach register {u_refill_window.stall_window u_param_queue.stall_param u_latent_packer.stall_output} {
    set cell [get_cells "$register*"]
    if {[llength $cell] != 1} {
        error "decap: no single stall register $register"
    }
    lappend stall_cells [get_full_name $cell]
    set paths [find_timing_paths -from $cell -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set instance [[get_property $path endpoint] instance]
        if {$instance ne "NULL" && [string match ICG* [get_property $instance ref_name]]} {
            lappend stall_cells [get_full_name $instance]
        }
    }
}
set stall_cells [lsort -unique $stall_cells]
set margin [to_dbu $decap_stall_margin]
foreach name $stall_cells {
    set box [[$block findInst $name] getBBox]
    lappend targets [list stall [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
puts "decap: [llength $targets] target areas, [expr {[llength $stall_cells] - 3}] clock gates behind the stall sources"

# Occupied spans of every row height, from every placed instance. Rows cut by a macro leave
# several segments at one height.
set segments {}
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list $row [$box xMin] [$box xMax]]
    dict set spans [$box yMin] {}
}
set row_keys [lsort -integer [dict keys $segments]]
set row_base [lindex $row_keys 0]
set row_pitch [expr {[lindex $row_keys 1] - $row_base}]

proc rows_over {y_min y_max} {
    global segments row_base row_pitch
    set found {}
    set first [expr {max(0, ($y_min - $row_base) / $row_pitch)}]
    for {set key [expr {$row_base + $first * $row_pitch}]} {$key < $y_max} {incr key $row_pitch} {
        if {$key + $row_pitch > $y_min && [dict exists $segments $key]} {
            lappend found $key
        }
    }
    return $found
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach key [rows_over [$box yMin] [$box yMax]] {
        dict lappend spans $key [list [$box xMin] [$box xMax]]
    }
}

# Decap masters from the widest down, with their widths in sites
set masters {}
foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "decap: no master $name"
    }
    lappend masters [list $master [expr {[$master getWidth] / $site_dbu}]]
}
set masters [lsort -integer -decreasing -index 1 $masters]
set narrowest [lindex $masters end 1]

# Cap the decaps where the settings give a density of the rows (release 2.0 on), so that the
# router's repair still finds room
set budget Inf
if {[info exists decap_row_density]} {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    }
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isPlaced] && ![$master isBlock]} {
            set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
    }
    set budget [expr {max(0.0, $decap_row_density * $row_area - $placed_area)}]
    puts [format "decap: rows %.1f um2, cells %.1f um2 (%.1f%%), budget %.1f um2 to %.0f%%" $row_area \
        $placed_area [expr {100.0 * $placed_area / $row_area}] $budget [expr {100.0 * $decap_row_density}]]
}

# Fill each free span of a target area with decaps, and keep decap_reserve_sites of it free for
# the hold buffers of later repairs, half at each end
set placed 0
set area 0.0
set by_kind [dict create sram 0 trunk 0 stall 0]
foreach target $targets {
    lassign $target kind x_min y_min x_max y_max
    foreach key [rows_over $y_min $y_max] {
        foreach segment [dict get $segments $key] {
            lassign $segment row row_min row_max
            set low [expr {max($x_min, $row_min)}]
            set high [expr {min($x_max, $row_max)}]
            if {$high <= $low} {
                continue
            }
            set cursor $row_min
            set taken [lsort -integer -index 0 [dict get $spans $key]]
            foreach span [concat $taken [list [list $row_max $row_max]]] {
                lassign $span span_min span_max
                set gap_min [expr {max($cursor, $low)}]
                set gap_max [expr {min($span_min, $high)}]
                set cursor [expr {max($cursor, $span_max)}]

                # Snap to the site grid and leave the reserve
                set first [expr {($gap_min - $row_min + $site_dbu - 1) / $site_dbu}]
                set last [expr {($gap_max - $row_min) / $site_dbu}]
                set free [expr {$last - $first - $decap_reserve_sites}]
                if {$free < $narrowest} {
                    continue
                }
                set site [expr {$first + $decap_reserve_sites / 2}]
                foreach entry $masters {
                    lassign $entry master width
                    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                    while {$free >= $width && $area + $cell_area <= $budget} {
                        set inst [odb::dbInst_create $block $master decap_[incr placed]]
                        set x [expr {$row_min + $site * $site_dbu}]
                        $inst setOrient [$row getOrient]
                        $inst setLocation $x $key
                        $inst setPlacementStatus PLACED
                        dict lappend spans $key [list $x [expr {$x + $width * $site_dbu}]]
                        set site [expr {$site + $width}]
                        set free [expr {$free - $width}]
                        set area [expr {$area + $cell_area}]
                        dict incr by_kind $kind
                    }
                }
            }
        }
    }
}
puts [format "decap: %d cells, %.1f um2 (SRAM %d, trunk %d, stall %d)" $placed $area \
    [dict get $by_kind sram] [dict get $by_kind trunk] [dict get $by_kind stall]]

# Join the decaps to the supplies and check that nothing overlaps
global_connect
check_placement -verbose

# Reports: decap count and area, and the utilization without and with them. The kit's Liberty
# has no decap cells, so the timer counts neither their area nor their leakage.
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set report [open $report_dir/decap.txt w]
puts $report [format "decap cells %d" $placed]
puts $report [format "decap area_um2 %.2f" $area]
foreach kind {sram trunk stall} {
    puts $report [format "decap %s %d" $kind [dict get $by_kind $kind]]
}
puts $report [format "utilization without decap %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "utilization with decap %.1f %%" [expr {100.0 * ($cell_area + $macro_area + $area) / $core_area}]]
close $report
puts [read [open $report_dir/decap.txt]]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
