# Pin placement

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set center_x [expr {$die_right / 2.0}]

# Take every signal pin from a released layout where the settings name one, so that the block
# drops into that release's place
if {[info exists pin_def]} {
    set source [open $pin_def]
    set wanted [dict create]
    set in_pins 0
    set name ""
    set placed 0
    while {[gets $source line] >= 0} {
        if {[string match "PINS *" $line]} {
            set in_pins 1
        } elseif {[string match "END PINS*" $line]} {
            break
        } elseif {!$in_pins} {
            continue
        } elseif {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> pin_name rest]} {
            set name [expr {[string match "*SPECIAL*" $rest] ? "" : $pin_name}]
        } elseif {$name ne "" && [regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line \
                -> layer x1 y1 x2 y2]} {
            set shape [list $layer [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
        } elseif {$name ne "" && [regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
            lassign $shape layer width height
            place_pin -pin_name $name -layer $layer -pin_size [list $width $height] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            dict set wanted $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            incr placed
            set name ""
        }
    }
    close $source

    # Check every pin against the released layout
    set moved 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $wanted $name]} {
            puts "pins: $name is not in $pin_def"
            incr moved
            continue
        }
        set box [$port getBBox]
        set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
        set found [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$found ne [dict get $wanted $name]} {
            puts "pins: $name at $found, released at [dict get $wanted $name]"
            incr moved
        }
    }
    if {$moved > 0 || $placed == 0} {
        error "pins: $moved of [llength [$block getBTerms]] pins differ from $pin_def"
    }
    puts "pins: $placed pins placed as in $pin_def"
} else {
    # Put the clock and core reset at the southwest corner, where the cluster's clock spine ends.
    # Hand-placed pins keep the layer's least size and go onto a track inside the die, or the
    # router flags width, grid and area rules at them.
    place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_pin_offset 0] -force_to_die_boundary
    place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$clock_pin_offset + 1.0}] 0] \
        -force_to_die_boundary

    # Put the ring clock and reset on the south edge beside the ring ports
    set ring_west [expr {$center_x - 12.0}]
    place_pin -pin_name ring_clk -layer $pin_layer_vertical -location [list [expr {$ring_west - 2.0}] 0] \
        -force_to_die_boundary
    place_pin -pin_name ring_rst_n -layer $pin_layer_vertical -location [list [expr {$ring_west - 3.0}] 0] \
        -force_to_die_boundary

    # Line up each core chain's ports with its band, inputs west and outputs east, on M6
    # to leave the data ports the M4 tracks
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set y [expr {$core_bottom + ($chain + 0.5) * $core_height / $core_chains}]
        place_pin -pin_name "scan_in\[$chain\]" -layer M6 -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name "scan_out\[$chain\]" -layer M6 -location [list $die_right $y] -force_to_die_boundary
    }

    # Stream and parameter ports on the west edge
    set_io_pin_constraint -region left:* -pin_names [get_ports {stream_* param_*}]

    # Latent ports on the east edge
    set_io_pin_constraint -region right:* -pin_names [get_ports {latent_*}]

    # Ring ports on the middle of the south edge
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $ring_west [expr {$center_x + 12.0}]] \
        -pin_names [get_ports {ring_in_* ring_out_*}]

    # Ring chain and scan enable on the south edge east of the ring
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$center_x + 14.0}] [expr {$center_x + 30.0}]] \
        -pin_names [get_ports {scan_in[19] scan_out[19] scan_en}]

    # Spread the cells once without pins, so that the ports are ordered by the logic they serve
    global_placement -skip_io -density $place_density
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.2
}

write_db $::env(STAGE_OUT)
