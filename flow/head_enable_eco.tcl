# Head gate enable ECO (release 2.1)

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_settings.tcl
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# The head gate's enable is latent_ready AND a term of registers, OR a second term. The router's
# repair built the first term with an OA331 that reads the inverted latent_ready as well, and put
# two inverters ahead of the AO31, so latent_ready passes four cells after its port buffer. With
# latent_ready at 1 the OA331's inverted input is 0, so a copy of the OA331 without that input
# gives the same enable and takes latent_ready off the term. The AO31 then reads the port
# buffer's output through a buffer of its own, placed at the first inverter, so that the other
# paths from latent_ready do not carry the wire down to the gate.
proc eco_fail {text} {
    puts "head-enable-eco: FAIL, $text"
    exit 1
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        eco_fail "[$inst getName]/$pin is not connected"
    }
    return [$term getNet]
}

proc expect_master {inst master} {
    if {[[$inst getMaster] getName] ne $master} {
        eco_fail "[$inst getName] is [[$inst getMaster] getName], not $master"
    }
}

# Find the cells of the enable and check their connections
set gate [inst_of u_latent_packer.u_head_gate.u_cell]
set enable_net [pin_net $gate ENA]
set enable_driver ""
foreach term [$enable_net getITerms] {
    if {[$term isOutputSignal]} {
        set enable_driver [$term getInst]
    }
}
if {$enable_driver eq ""} {
    eco_fail "the head gate's enable has no driver"
}
expect_master $enable_driver AO31x2_ASAP7_75t_SL
set port_buffer [inst_of input8746]
expect_master $port_buffer BUFx6f_ASAP7_75t_SL
set ready_net [pin_net $port_buffer Y]
if {[[$port_buffer findITerm A] getNet] ne [[$block findBTerm latent_ready] getNet]} {
    eco_fail "input8746 does not buffer latent_ready"
}
set inverter [inst_of rebuffer819]
set inverter_second [inst_of u_latent_packer._0457_]
set term_cell [inst_of u_latent_packer._0458_]
expect_master $inverter INVx8_ASAP7_75t_SL
expect_master $inverter_second INVx3_ASAP7_75t_SL
expect_master $term_cell OA331x2_ASAP7_75t_SL
set inverted_net [pin_net $inverter Y]
if {[pin_net $inverter A] ne $ready_net || [pin_net $inverter_second A] ne $inverted_net} {
    eco_fail "latent_ready does not reach the AO31 through the two inverters"
}
if {[pin_net $enable_driver A1] ne [pin_net $inverter_second Y]} {
    eco_fail "the AO31's A1 is not the buffered latent_ready"
}
if {[pin_net $enable_driver A3] ne [pin_net $term_cell Y]} {
    eco_fail "the AO31's A3 is not the OA331's output"
}
if {[pin_net $term_cell B3] ne $inverted_net} {
    eco_fail "the OA331's B3 is not the inverted latent_ready"
}
foreach pin {A1 A2 A3 B1 B2 C1} {
    if {[pin_net $term_cell $pin] eq $inverted_net || [pin_net $term_cell $pin] eq $ready_net} {
        eco_fail "the OA331 reads latent_ready on $pin as well"
    }
}
puts "head-enable-eco: found [$enable_driver getName], [$term_cell getName] and latent_ready's two inverters"

# Record every net's pins and cell places, so that the changed nets can be routed again
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms [$inst getName] [[$term getMTerm] getName] [$inst getLocation]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins]
global_route -start_incremental

# Copy the OA331 with B3 on B2's net, which leaves (B1 | B2) in place of (B1 | B2 | B3)
make_instance eco_head_term OA331x2_ASAP7_75t_SL
make_net eco_head_term_y
foreach pin {A1 A2 A3 B1 B2 C1} {
    connect_pin [[pin_net $term_cell $pin] getName] eco_head_term/$pin
}
connect_pin [[pin_net $term_cell B2] getName] eco_head_term/B3
connect_pin eco_head_term_y eco_head_term/Y
set copy [inst_of eco_head_term]
lassign [$term_cell getLocation] x y
$copy setLocation $x $y
$copy setPlacementStatus PLACED

# Buffer latent_ready for the AO31 at the first inverter
make_instance eco_head_ready BUFx4f_ASAP7_75t_SL
make_net eco_head_ready_y
connect_pin [$ready_net getName] eco_head_ready/A
connect_pin eco_head_ready_y eco_head_ready/Y
set buffer [inst_of eco_head_ready]
lassign [$inverter getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

# Feed the AO31 from the buffer and the copy
set driver_name [$enable_driver getName]
disconnect_pin [[pin_net $enable_driver A1] getName] $driver_name/A1
connect_pin eco_head_ready_y $driver_name/A1
disconnect_pin [[pin_net $enable_driver A3] getName] $driver_name/A3
connect_pin eco_head_term_y $driver_name/A3
global_connect

# Legalize the new cells with every other cell held in place
set held {}
foreach inst [$block getInsts] {
    if {$inst ne $copy && $inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "head-enable-eco: new cells at [$copy getLocation] and [$buffer getLocation], [llength $held] cells held"

# Drop the wires of every net whose pins changed or whose cells moved, and route them again
set touched 0
dict for {name terms} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "head-enable-eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/head_enable_eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1
write_db $::env(STAGE_OUT)

# Time the enable on fresh parasitics
define_process_corner -ext_model_index 0 ss
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $func_sdc
set report [open $report_dir/head_enable_eco.txt w]
puts $report "head gate enable after the ECO, flow's parasitics"
close $report
report_checks -path_delay max -to [get_pins u_latent_packer.u_head_gate.u_cell/ENA] -corner ss \
    >> $report_dir/head_enable_eco.txt
report_checks -path_delay min -to [get_pins u_latent_packer.u_head_gate.u_cell/ENA] -corner ff \
    >> $report_dir/head_enable_eco.txt
report_checks -path_delay max -from [get_ports latent_ready] -corner ss -format end -group_path_count 12 \
    >> $report_dir/head_enable_eco.txt
report_worst_slack -max >> $report_dir/head_enable_eco.txt
report_worst_slack -min >> $report_dir/head_enable_eco.txt
puts "head-enable-eco: done"
