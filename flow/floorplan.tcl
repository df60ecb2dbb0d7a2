# Floorplan

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the area of cells and macros; each flop counts at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavour]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr scan_flops
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.1f um2 (%d flops at scan size), macros %.1f um2" \
    $cell_area $scan_flops $macro_area]

# Size a 2:1 die whose core holds cells and macros at the target utilization, unless the
# settings fix the die
set margin $core_margin
if {[info exists die_size]} {
    lassign $die_size die_width die_height
    set rows [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
} else {
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set die_height [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
    set rows [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height))}]
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
if {![info exists die_size]} {
    set die_width [expr {$aspect_ratio * $die_height}]
}
set sites [expr {int(floor(($die_width - 2.0 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Build rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Record the areas that sized a compact outline, for the floorplan check
if {[info exists ::env(FLOW_COMPACT)]} {
    set block [ord::get_db_block]
    odb::dbDoubleProperty_create $block start_cell_area $cell_area
    odb::dbDoubleProperty_create $block start_macro_area $macro_area
}

write_db $::env(STAGE_OUT)
