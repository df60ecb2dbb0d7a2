# Macro placement

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set center_x [expr {($core_left + $core_right) / 2.0}]
set center_y [expr {($core_bottom + $core_top) / 2.0}]

# Place a macro with its lower left corner near x y, inside the core, on the site grid
# across and with its pins on the M4 tracks upward
set m4_pitch 0.048
set m4_offset 0.012
proc place_on_tracks {inst x y orientation} {
    global dbu core_left core_bottom core_top site_width m4_pitch m4_offset
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    set pin_box [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry]
    set pin_y [expr {([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2.0 / $dbu}]
    if {$orientation in {MX R180}} {
        set pin_y [expr {$height - $pin_y}]
    }
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set track [expr {round(($y + $pin_y - $m4_offset) / $m4_pitch)}]
    set y [expr {$track * $m4_pitch + $m4_offset - $pin_y}]
    if {$y + $height > $core_top} {
        set y [expr {$y - $m4_pitch}]
    } elseif {$y < $core_bottom} {
        set y [expr {$y + $m4_pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Find the SRAMs by their masters
set cdf_rams {}
set stream_rams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $cdf_macro} {
        lappend cdf_rams $inst
    } elseif {$name eq $stream_macro} {
        lappend stream_rams $inst
    }
}
if {[llength $cdf_rams] != $lanes || [llength $stream_rams] != 2} {
    error "macros: found [llength $cdf_rams] CDF and [llength $stream_rams] stream SRAMs"
}

# Stream buffers in the hub column, mirrored so both pin edges face the shared channel
set stream_master [[lindex $stream_rams 0] getMaster]
set stream_width [expr {double([$stream_master getWidth]) / $dbu}]
set stream_height [expr {double([$stream_master getHeight]) / $dbu}]
set hub_west [expr {$center_x - $hub_channel / 2.0 - $stream_width}]
set hub_east [expr {$center_x + $hub_channel / 2.0 + $stream_width}]
set stream_y [expr {$center_y - $stream_height / 2.0}]
foreach inst $stream_rams {
    regexp {g_buffer\\?\[([0-9]+)} [$inst getName] -> buffer
    if {$buffer == 0} {
        place_on_tracks $inst $hub_west $stream_y MY
    } else {
        place_on_tracks $inst [expr {$center_x + $hub_channel / 2.0}] $stream_y R0
    }
}

# CDF SRAMs flush with the north or south edge, two to a row in each half, every one with
# its pin edge towards the hub. Lanes 0 to 3 lie west of the hub and 4 to 7 east. The outer
# macro of a row stands at the core's edge, and the inner one splits the rest of the half so
# that each lane's logic lies between its own macro and the next macro or the hub.
set cdf_master [[lindex $cdf_rams 0] getMaster]
set cdf_width [expr {double([$cdf_master getWidth]) / $dbu}]
set cdf_height [expr {double([$cdf_master getHeight]) / $dbu}]
set lane_space [expr {($hub_west - $core_left - 2 * $cdf_width) / 2.0}]
set lane_slots {
    0 {west outer north}
    1 {west inner north}
    2 {west outer south}
    3 {west inner south}
    4 {east inner north}
    5 {east outer north}
    6 {east inner south}
    7 {east outer south}
}
foreach inst $cdf_rams {
    regexp {g_lane\\?\[([0-9]+)} [$inst getName] -> lane
    lassign [dict get $lane_slots $lane] side position row
    set offset [expr {$position eq "outer" ? 0.0 : $cdf_width + $lane_space}]
    if {$side eq "west"} {
        set x [expr {$core_left + $offset}]
        set pins_west 0
    } else {
        set x [expr {$core_right - $cdf_width - $offset}]
        set pins_west 1
    }
    if {$row eq "north"} {
        set y [expr {$core_top - $cdf_height}]
        set orientation [expr {$pins_west ? "R0" : "MY"}]
    } else {
        set y $core_bottom
        set orientation [expr {$pins_west ? "MX" : "R180"}]
    }
    place_on_tracks $inst $x $y $orientation
}

# Fix the macros for the rest of the flow
foreach inst [concat $cdf_rams $stream_rams] {
    $inst setPlacementStatus FIRM
}

write_db $::env(STAGE_OUT)
