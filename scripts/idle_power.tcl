# Idle power of a routed release

proc fail {message} {
    puts "idle-power: FAIL, $message"
    exit 1
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        fail "missing $variable file $path"
    }
    return $path
}

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set release [expr {[info exists ::env(IDLE_RELEASE)] ? $::env(IDLE_RELEASE) : "release"}]
set scope [expr {[info exists ::env(IDLE_SCOPE)] ? $::env(IDLE_SCOPE) : "idle_power_tb/dut"}]
set netlist [input_file IDLE_NETLIST]
set spef [input_file IDLE_SPEF]
set vcd [input_file IDLE_VCD]
set sdc [input_file IDLE_SDC]
if {![info exists ::env(IDLE_REPORT)]} {
    fail "IDLE_REPORT is not set"
}
if {![info exists ::env(CLK_PERIOD_PS)] || $::env(CLK_PERIOD_PS) != 625} {
    fail "CLK_PERIOD_PS must be 625"
}
set started [clock seconds]

# Read the TT cells of the three flavours, then the SRAMs
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "expected one TT Liberty for $group $flavour in $platform/lib/NLDM, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    if {![file readable $library]} {
        fail "missing Liberty $library"
    }
    read_liberty $library
}
puts "idle-power: $release, [llength $libraries] Liberty files read"

# Link the netlist and annotate the extracted parasitics
read_verilog $netlist
link_design rans_decoder
read_spef $spef
with_output_to_variable parasitics {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated_drivers]} {
    fail "parasitic annotation report not parsed: $parasitics"
}
puts "idle-power: netlist and SPEF read, $unannotated_drivers drivers without parasitics"

# Constrain at 625 ps with the tree's propagated clocks
set ::clock_tree_built 1
source $sdc
set period [format %.1f [get_property [get_clocks clk] period]]
puts "idle-power: constraints read, clk period $period ps"

# Annotate the window's activity
with_output_to_variable vcd_messages [list read_vcd -scope $scope $vcd]
puts -nonewline $vcd_messages
if {![regexp {Annotated (\d+) pin activities} $vcd_messages -> vcd_pins]} {
    fail "read_vcd gave no annotation count"
}
foreach line [split $vcd_messages \n] {
    if {[regexp {^Warning} $line]} {
        fail "read_vcd warned: $line"
    }
}

# Count the signal pins by the origin of their activity. An ungated clock pin takes its clock's
# rate instead of the VCD's (read_vcd warns if the two differ), and the nets on the SRAM outputs
# get no activity because the kit's Liberty times rd_out as a register output, so neither counts
# as annotated.
set origins [dict create]
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin net] eq "NULL" || [get_property $pin direction] eq "internal"} {
        continue
    }
    if {[[$pin instance] liberty_cell] eq "NULL"} {
        continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    incr pins
}
if {$pins == 0} {
    fail "no signal pins counted"
}
set from_vcd [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set share [expr {100.0 * $from_vcd / $pins}]
puts [format "idle-power: %d of %d signal pins annotated from the VCD (%.2f%%), origins: %s" \
    $from_vcd $pins $share $origins]

# Report each SRAM clock pin's activity. Behind a gate it must come from the VCD, since the
# engine would otherwise give a gated clock the clock's rate scaled by an estimated enable.
set gated [expr {[llength [get_cells -quiet -hierarchical *u_clock_gate*]] > 0}]
set clock_pins [get_pins -hierarchical -filter "lib_pin_name == clk" \
    -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256 || ref_name == fakeram_256x128"]]
if {[llength $clock_pins] != 10} {
    fail "expected 10 SRAM clock pins, found [llength $clock_pins]"
}
foreach pin $clock_pins {
    lassign [get_property $pin activity] density duty origin
    puts [format "idle-power: SRAM clock pin %s, %s activity %.6g per ns" [get_full_name $pin] $origin $density]
    if {$gated && $origin ne "vcd"} {
        fail "the gated SRAM clock pin [get_full_name $pin] takes its activity from $origin, not the VCD"
    }
}

# Read the group totals
with_output_to_variable design_text {report_power -digits 6}
set groups [dict create]
set number {([-+0-9.eE]+)}
foreach line [split $design_text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(Group|Power|[0-9.]+% )} $line]} {
        continue
    }
    if {![regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+$number\\s+$number\\s+$number\\s+$number\\s+\[0-9.\]+%$" \
            $line -> group internal switching leakage total]} {
        fail "power report line not parsed: $line"
    }
    dict set groups $group [list $internal $switching $leakage $total]
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        fail "power report has no $group row"
    }
}

# Read each SRAM
set macros [get_cells -hierarchical -filter "ref_name == fakeram7_64x256 || ref_name == fakeram_256x128"]
if {[llength $macros] != 10} {
    fail "expected 10 SRAMs, found [llength $macros]"
}
with_output_to_variable macro_text [list report_power -digits 6 -instances $macros]
set macro_rows {}
foreach line [split $macro_text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(Internal|Power)} $line]} {
        continue
    }
    if {![regexp "^$number\\s+$number\\s+$number\\s+$number\\s+(\\S+)$" $line -> internal switching leakage total name]} {
        fail "SRAM power line not parsed: $line"
    }
    lappend macro_rows [list [string map {\\ {}} $name] $internal $switching $leakage $total]
}
if {[llength $macro_rows] != 10} {
    fail "expected 10 SRAM power rows, found [llength $macro_rows]"
}

# Refuse a window that the VCD does not cover
puts -nonewline $design_text
puts -nonewline $macro_text
if {$share < 95.0} {
    fail [format "only %.2f%% of the signal pins annotated from the VCD, under 95%%" $share]
}

# Write the report
set milliwatts {value {format %.3f [expr {$value * 1e3}]}}
set report [open $::env(IDLE_REPORT) w]
puts $report "# Idle power of $release, written by scripts/idle_power.tcl"
puts $report "# TT Liberty of the cells and the kit's SRAMs, no assumed SRAM power, clk at $period ps"
puts $report "netlist $netlist"
puts $report "spef $spef"
puts $report "vcd $vcd"
puts $report [format "annotated %d of %d pins, %.2f%%" $from_vcd $pins $share]
puts $report "origins $origins"
puts $report "unannotated_drivers $unannotated_drivers"
puts $report ""
puts $report [format "%-48s %12s %12s %12s %12s" group internal_mW switching_mW leakage_mW total_mW]
foreach group {Clock Sequential Combinational Macro Pad} {
    puts $report [format "%-48s %12s %12s %12s %12s" [string tolower $group] \
        {*}[lmap value [dict get $groups $group] {apply $milliwatts $value}]]
}
foreach row $macro_rows {
    puts $report [format "%-48s %12s %12s %12s %12s" "sram [lindex $row 0]" \
        {*}[lmap value [lrange $row 1 end] {apply $milliwatts $value}]]
}
puts $report [format "%-48s %12s %12s %12s %12s" total \
    {*}[lmap value [dict get $groups Total] {apply $milliwatts $value}]]
close $report
puts [format "idle-power: %s total %s mW, SRAMs %s mW, in %d s" $release \
    [apply $milliwatts [lindex [dict get $groups Total] 3]] \
    [apply $milliwatts [lindex [dict get $groups Macro] 3]] [expr {[clock seconds] - $started}]]
puts "idle-power: PASS"
