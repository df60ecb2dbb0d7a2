# Clock tree

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Put back the buffers that repair took off input ports, and keep every input port's buffer
# through the later repairs. The clocks get the tree instead.
set port_buffers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || $name in {clk ring_clk} || [$port getSigType] ne "SIGNAL"} {
        continue
    }
    set master $port_buffer
    if {$name in $gate_enable_ports} {
        set master $gate_enable_port_buffer
    }
    set loads [[$port getNet] getITerms]
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
        lappend port_buffers [[$first getInst] getName]
        if {$name in $gate_enable_ports && [[[$first getInst] getMaster] getName] ne $master} {
            replace_cell [get_cells [[$first getInst] getName]] $master
            puts "cts: buffer on input $name made $master"
        }
        continue
    }
    set buffer [insert_buffer -buffer_cell $master -net [[$port getNet] getName] \
        -buffer_name input_port -net_name input_port]
    lappend port_buffers [get_full_name $buffer]
    puts "cts: buffer put back on input $name"
}
set_dont_touch [get_cells $port_buffers]

# Price clock wires as M5. The platform's clock value has over twice its resistance.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, or the tree builder gives them a macro tree of
# their own that reaches them far ahead of the registers. An SRAM behind its own clock gate
# comes off with the gate, by the gate's clock pin.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set gate [[$pin getNet] getFirstOutput]
        if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
            set pin [[$gate getInst] findITerm CLK]
        }
        lappend sram_clocks [list $inst [[$pin getNet] getName] $pin]
        $pin disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Lay the trunk north along the west edge to the centre line, then east along it to the hub
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {double([$core yMin]) / $dbu + $row_height}]
set rise [expr {$center_y - $pin_y}]
set length [expr {$rise + $center_x - $pin_x}]
set segments [expr {int(ceil($length / $trunk_spacing))}]
set net [$clock_port getNet]
set trunk_nets [list [$net getName]]
set trunk_buffers {}
for {set index 0} {$index <= $segments} {incr index} {
    set distance [expr {$length * $index / $segments}]
    if {$distance <= $rise} {
        set location [list $pin_x [expr {$pin_y + $distance}]]
    } else {
        set location [list [expr {$pin_x + $distance - $rise}] $center_y]
    }
    set buffer [insert_buffer -buffer_cell $trunk_cell -net [$net getName] -location $location \
        -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
    set inst [$block findInst [get_full_name $buffer]]
    set net [[$inst findITerm Y] getNet]
    lappend trunk_buffers $inst
    lappend trunk_nets [$net getName]
    puts [format "cts: trunk buffer %s at %.1f %.1f" [$inst getName] {*}$location]
}
set hub_net [lindex $trunk_nets end]
set trunk_nets [lrange $trunk_nets 0 end-1]
set_dont_touch [get_cells [lmap inst $trunk_buffers {$inst getName}]]

# Build the tree from the clock ports. The builder keeps the trunk, which is dont_touch, and
# balances the branches behind the clock gates with the rest below the hub tap.
clock_tree_synthesis -buf_list $clock_buffers \
    -root_buf $trunk_cell \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -apply_ndr none

# Give the trunk double spacing. The width stays single, because M6 and M7 allow no width
# between 32 and 160 nm and the router writes a double-width rule as a taper.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# Legalize the new cells before the SRAM clocks are measured
detailed_placement
estimate_parasitics -placement

# Hang each SRAM clock pin on the tree near its nearest clock gate, through buffers that bring
# it to the registers' mean arrival. The CDF SRAMs get a later clock by cdf_clock_delay.
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
}
set register_mean [expr {$register_sum / $register_count}]
puts [format "cts: mean register clock arrival %.1f ps" $register_mean]

set gate_pins {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} {
            continue
        }
        set box [$clock_pin getBBox]
        lappend gate_pins [list [$clock_pin getNet] [$box xCenter] [$box yCenter]]
    }
}

foreach entry $sram_clocks {
    lassign $entry inst net_name pin
    set name [$inst getName]
    set box [[$inst findITerm clk] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set target $register_mean
    if {[string match *u_cdf_ram* $name]} {
        set target [expr {$target + $cdf_clock_delay}]
    }

    # Start from the nearest gate's clock net, with one buffer in front of the pin
    set nearest ""
    foreach gate $gate_pins {
        lassign $gate gate_net gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $gate_net $distance]
        }
    }
    set net [lindex $nearest 0]
    $pin connect $net
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] \
        -location $location -buffer_name sram_clock -net_name sram_clock]
    set first [$block findInst [get_full_name $buffer]]
    set buffers 1

    # Drive a gated SRAM's clock pin from a buffer beside it, since the gate alone gives it about
    # 200 ps of slew, and tune the arrival from the gate's clock pin up
    if {[$pin getInst] ne $inst} {
        set gate_box [$pin getBBox]
        set gate_location [list [expr {double([$gate_box xCenter]) / $dbu}] \
            [expr {double([$gate_box yCenter]) / $dbu}]]
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer \
            -load_pins [get_pins [[$pin getInst] getName]/CLK] \
            -location $gate_location -buffer_name sram_clock -net_name sram_clock]
        set first [$block findInst [get_full_name $buffer]]
        set location $gate_location
        estimate_parasitics -placement
    }
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]

    # Move the buffer's input up the tree while the pin is late
    while {$arrival > $target + 10.0} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        set input [$first findITerm A]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    }

    # Add buffers in front of the first while the pin is early
    while {$arrival < $target - 5.0 && $buffers < 8} {
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer \
            -load_pins [get_pins [$first getName]/A] \
            -location $location -buffer_name sram_clock -net_name sram_clock]
        set first [$block findInst [get_full_name $buffer]]
        incr buffers
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    }
    puts [format "cts: %s clock at %.1f ps after %d buffers from %s (target %.1f ps)" \
        $name $arrival $buffers [$net getName] $target]
}
detailed_placement

# Move the large clock buffers out of the rail ends beside the SRAMs (release 1.5 on). A row
# that ends at an SRAM's halo has its last via stack about 5 um short of its end, so a buffer
# there draws its current along a rail fed from one side only: it set the worst IR drop of
# releases 1.3 and 1.4.
if {[info exists ::env(FLOW_SRAM_CORNERS)]} {
    set rail_end [expr {round($rail_end_keepout * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match {BUFx1[26]f*} $master] && ![string match BUFx24* $master]} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] != $y || $x < [$box xMin] || $x + $width > [$box xMax]} {
                continue
            }
            set target $x
            if {[$box xMin] > [$core xMin] && $x - [$box xMin] < $rail_end} {
                set target [expr {[$box xMin] + $rail_end}]
            } elseif {[$box xMax] < [$core xMax] && [$box xMax] - $x - $width < $rail_end} {
                set target [expr {[$box xMax] - $rail_end - $width}]
            }
            if {$target != $x} {
                $inst setLocation $target $y
                incr moved
                puts [format "cts: %s (%s) moved %.2f um off a rail end" [$inst getName] $master \
                    [expr {($target - $x) / double($dbu)}]]
            }
            break
        }
    }
    puts "cts: $moved large clock buffers moved off rail ends"
    detailed_placement
}

# Time the tree: clocks propagate, and the port budgets follow the mean arrival. Later stages
# see the mark on the database and do the same.
odb::dbBoolProperty_create $block clock_tree_built 1
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
report_clock_latency -clock clk > $report_dir/cts_latency.txt

# Keep the port budgets' registers on the database for every later stage (release 2.0 on)
if {$keep_port_reference} {
    foreach clock {clk ring_clk} {
        set pin [get_full_name [lindex [at_mean_arrival $clock] end]]
        odb::dbStringProperty_create $block port_reference_$clock $pin
        set ::port_reference_pin($clock) $pin
        puts "cts: port budgets of $clock count from $pin"
    }
}
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at both, then legalize
foreach port $repair_timed_ports {
    unset_case_analysis [get_ports $port]
}
repair_design {*}$repair_design_options
foreach port $repair_timed_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_design_area > $report_dir/cts_area.txt
report_cts -out_file $report_dir/cts_tree.txt
report_clock_latency -clock clk >> $report_dir/cts_latency.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    -corner ss > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    -corner ff > $report_dir/cts_hold.txt
report_worst_slack -max > $report_dir/cts_slack.txt
report_tns -max >> $report_dir/cts_slack.txt
report_worst_slack -min >> $report_dir/cts_slack.txt
report_tns -min >> $report_dir/cts_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
