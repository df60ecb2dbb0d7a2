# Slews and loads at the SRAM pins, for the derivation of the SRAM derates
#
# Writes REPORT_DIR/sram_pin_conditions_CORNER.tsv: for each class of SRAM pin, the least and
# greatest slew at the pin and, for read data, the least and greatest load on the net. One
# corner a session (REPORT_CORNER), with the parasitics in SPEF. Pins on no timed path (tied
# or unloaded) are left out and counted.

source $::env(FLOW_DIR)/open.tcl
source [file join [file dirname [info script]] report_parasitics.tcl]
set corner $::env(REPORT_CORNER)
read_report_parasitics sram-pins [list $corner]
if {[info exists ::clock_tree_built]} {
    read_sdc $layout_sdc
}

set classes {
    clock      clk
    address    addr_in*
    enable     {we_in ce_in}
    write_data wd_in*
    read_data  rd_out*
}
set srams [get_cells -hier -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 10} {
    puts "sram-pins: FAIL, [llength $srams] SRAM instances, not 10"
    exit 1
}
set out [open $::env(REPORT_DIR)/sram_pin_conditions_$corner.tsv w]
puts $out "class\tpins\tslew_min_ps\tslew_max_ps\tload_min_ff\tload_max_ff"
foreach {class patterns} $classes {
    set slews {}
    set loads {}
    set count 0
    foreach sram $srams {
        foreach pattern $patterns {
            foreach pin [get_pins [get_full_name $sram]/$pattern] {
                # Only pins on a timed path: a tied or unloaded pin has no slack
                set slack [get_property $pin slack_max]
                if {$slack eq "" || abs($slack) > 1e20} {
                    continue
                }
                incr count
                if {$class eq "read_data"} {
                    set net [get_nets -of_objects $pin]
                    if {$net eq ""} {
                        continue
                    }
                    lappend loads [get_property $net capacitance]
                } else {
                    lappend slews [get_property $pin slew_max] [get_property $pin slew_min]
                }
            }
        }
    }
    if {$count == 0 || ($class eq "read_data" && [llength $loads] == 0) || ($class ne "read_data" && [llength $slews] == 0)} {
        puts "sram-pins: FAIL, no $class pin was read"
        exit 1
    }
    set slew_min [expr {[llength $slews] ? [tcl::mathfunc::min {*}$slews] : "-"}]
    set slew_max [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : "-"}]
    set load_min [expr {[llength $loads] ? [tcl::mathfunc::min {*}$loads] : "-"}]
    set load_max [expr {[llength $loads] ? [tcl::mathfunc::max {*}$loads] : "-"}]
    set line [join [list $class $count $slew_min $slew_max $load_min $load_max] "\t"]
    puts $out $line
    puts "sram-pins $corner: $line"
}
close $out
