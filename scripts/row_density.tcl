# Row density by region

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set label $::env(DENSITY_LABEL)

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Find the SRAM rows and the hub's stream buffers
set north {}
set south {}
set hub {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match *u_stream_buffer* [$inst getName]]} {
        lappend hub $entry
    } elseif {[$box yCenter] > ([$core yMin] + [$core yMax]) / 2} {
        lappend north $entry
    } else {
        lappend south $entry
    }
}
if {[llength $north] == 0 || [llength $south] == 0 || [llength $hub] != 2} {
    error "row-density: found [llength $north] north, [llength $south] south and [llength $hub] hub SRAMs"
}

# Name the regions: the columns between the macros of each row, the centre band and the hub channel
set regions {}
set hub_west [tcl::mathfunc::min {*}[lmap box $hub {lindex $box 0}]]
set hub_east [tcl::mathfunc::max {*}[lmap box $hub {lindex $box 2}]]
foreach {row macros} [list north $north south $south] {
    set y_min [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 3}]]
    set edges [list [list [$core xMin] [$core xMin]]]
    foreach box [lsort -integer -index 0 $macros] {
        lappend edges [list [lindex $box 0] [lindex $box 2]]
    }
    lappend edges [list $hub_west $hub_east] [list [$core xMax] [$core xMax]]
    set edges [lsort -integer -index 0 $edges]
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set x_min [lindex $edges $index-1 1]
        set x_max [lindex $edges $index 0]
        if {$x_max - $x_min > 2 * $dbu} {
            lappend regions [list "$row column [format %.0f-%.0f [microns $x_min] [microns $x_max]] um" \
                $x_min $y_min $x_max $y_max]
        }
    }
}
set band_min [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]]
set band_max [tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]]
lappend regions [list "centre band west" [$core xMin] $band_min $hub_west $band_max]
lappend regions [list "centre band east" $hub_east $band_min [$core xMax] $band_max]
lappend regions [list "hub channel" [lindex [lsort -integer -index 2 $hub] 0 2] [$core yMin] \
    [lindex [lsort -integer -index 0 $hub] end 0] [$core yMax]]
lappend regions [list "whole core" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Sum the rows and the cells of each region, by the cells' centres
proc overlap {a_min a_max b_min b_max} {
    expr {max(0, min($a_max, $b_max) - max($a_min, $b_min))}
}
set out [open $::env(DENSITY_OUT) w]
puts $out "# $label: cell density on the rows by region, written by scripts/row_density.tcl"
puts $out [format "%-28s %10s %10s %10s %8s %8s" region "rows um2" "cells um2" "decap um2" cells "with decap"]
foreach region $regions {
    lassign $region name x_min y_min x_max y_max
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [microns [overlap [$box xMin] [$box xMax] $x_min $x_max]] * \
            [microns [overlap [$box yMin] [$box yMax] $y_min $y_max]]}]
    }
    set cells 0.0
    set decaps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [string match FILLER* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        if {$x < $x_min || $x >= $x_max || $y < $y_min || $y >= $y_max} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match DECAP* [$master getName]]} {
            set decaps [expr {$decaps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    if {$rows <= 0.0} {
        error "row-density: region $name has no rows"
    }
    puts $out [format "%-28s %10.1f %10.1f %10.1f %7.1f%% %7.1f%%" $name $rows $cells $decaps \
        [expr {100.0 * $cells / $rows}] [expr {100.0 * ($cells + $decaps) / $rows}]]
}
close $out
puts "row-density: [llength $regions] regions of $label written to $::env(DENSITY_OUT)"
