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

# Pitch of a layer's tracks across an edge: horizontal layers on the west and east edges,
# vertical ones on the south and north
proc track_grid {layer edge} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set coordinates [expr {[string match {[we]*} $edge] ? [$grid getGridY] : [$grid getGridX]}]
    list [lindex $coordinates 0] [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
}
proc track_pitch {layer edge} {
    expr {double([lindex [track_grid $layer $edge] 1]) / $::dbu}
}

# Move a released pin along its edge in proportion to the core, onto its layer's nearest track.
# Returns the new location, the edge and layer, the released position and the new one.
proc scaled_pin_location {layer x y} {
    global source_right source_top die_right die_top core_margin
    set distances [list west $x east [expr {$source_right - $x}] south $y north [expr {$source_top - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$edge in {west east}} {
        set along $y
        set from_length [expr {$source_top - 2.0 * $core_margin}]
        set to_length [expr {$die_top - 2.0 * $core_margin}]
    } else {
        set along $x
        set from_length [expr {$source_right - 2.0 * $core_margin}]
        set to_length [expr {$die_right - 2.0 * $core_margin}]
    }
    lassign [track_grid $layer $edge] origin pitch
    set target [expr {$core_margin + ($along - $core_margin) * $to_length / $from_length}]
    set position [expr {($origin + round(($target * $::dbu - $origin) / double($pitch)) * $pitch) / double($::dbu)}]
    switch $edge {
        west {set location [list $x $position]}
        east {set location [list [expr {$die_right - ($source_right - $x)}] $position]}
        south {set location [list $position $y]}
        north {set location [list $position [expr {$die_top - ($source_top - $y)}]]}
    }
    concat $location [list $edge/$layer $along $position]
}

# Take every signal pin from a released layout where the settings name one, so that the block
# drops into that release's place. A compact outline (pin_def_scaled) keeps each pin's edge and
# order and moves it along its edge in proportion to the new core, onto its layer's track.
if {[info exists pin_def]} {
    set scaled [expr {[info exists pin_def_scaled] && $pin_def_scaled}]
    set source [open $pin_def]
    set wanted [dict create]
    set edges [dict create]
    set in_pins 0
    set name ""
    set placed 0
    while {[gets $source line] >= 0} {
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> source_right source_top]} {
            set source_right [expr {double($source_right) / $dbu}]
            set source_top [expr {double($source_top) / $dbu}]
        } elseif {[string match "PINS *" $line]} {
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
            set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            if {$scaled} {
                set location [scaled_pin_location $layer {*}$location]
                lassign [split [lindex $location 2] /] edge layer
                dict lappend edges $edge [list [lindex $location 3] [lindex $location 4] $name $layer]
                set location [lrange $location 0 1]
            }
            place_pin -pin_name $name -layer $layer -pin_size [list $width $height] -location $location
            if {!$scaled} {
                dict set wanted $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
            incr placed
            set name ""
        }
    }
    close $source
    if {$placed == 0} {
        error "pins: no pin placed from $pin_def"
    }

    # Check every pin against the released layout: its place, or in a compact outline its edge
    # and order, with at least two tracks between neighbours on one layer
    set moved 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$port getBBox]
        set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
        set found [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$scaled} {
            set known 0
            dict for {edge pins} $edges {
                if {[lsearch -exact -index 2 $pins $name] >= 0} {
                    set known 1
                }
            }
            if {!$known} {
                puts "pins: $name is not in $pin_def"
                incr moved
            }
        } elseif {![dict exists $wanted $name]} {
            puts "pins: $name is not in $pin_def"
            incr moved
        } elseif {$found ne [dict get $wanted $name]} {
            puts "pins: $name at $found, released at [dict get $wanted $name]"
            incr moved
        }
    }
    dict for {edge pins} $edges {
        set last {}
        set last_any ""
        set edge_faults $moved
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin released position name layer
            set close [expr {[dict exists $last $layer] && \
                $position - [dict get $last $layer] < 2 * [track_pitch $layer $edge]}]
            if {$close || ($last_any ne "" && $position <= $last_any)} {
                puts [format "pins: %s at %.3f um on the %s edge is out of order or too close to its neighbour" \
                    $name $position $edge]
                incr moved
            }
            dict set last $layer $position
            set last_any $position
        }
        if {$moved == $edge_faults} {
            puts "pins: [llength $pins] pins on the $edge edge in release order"
        }
    }
    if {$moved > 0} {
        error "pins: $moved of [llength [$block getBTerms]] pins differ from $pin_def"
    }
    puts "pins: $placed pins placed [expr {$scaled ? "in the order of" : "as in"}] $pin_def"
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
