# Port timing of a hand-off Liberty model

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set sdc_file $::env(CHECK_SDC)
set out_file $::env(CHECK_OUT)
set work_dir [file dirname $out_file]
file mkdir $work_dir

# Split the resolved constraints into whole commands
set handle [open $sdc_file]
set commands {}
set command ""
foreach line [split [read $handle] "\n"] {
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
        continue
    }
    if {[string match {*\\} $line]} {
        append command [string range $line 0 end-1] " "
        continue
    }
    append command $line
    lappend commands $command
    set command ""
}
close $handle
if {$command ne ""} {
    puts "liberty-check: FAIL, $sdc_file ends inside a continued command"
    exit 1
}

# Under the kit-scaled SRAM derates, check that the constraints hold this corner's row
if {[info exists ::env(SRAM_DERATES)] && $::env(SRAM_DERATES) eq "kit"} {
    source $::env(FLOW_DIR)/settings.tcl
    source [file join [file dirname [info script]] sram_derates.tcl]
    if {[catch {sram_derates_check [join $commands "\n"] $func_sdc $corner [list $cdf_macro $stream_macro]} result]} {
        foreach line [split $result "\n"] {
            puts "liberty-check: FAIL, $corner, [file tail $sdc_file]: $line"
        }
        exit 1
    }
    puts "liberty-check: $corner, SRAM derates [join $result { }] in [file tail $sdc_file], row [string toupper $corner] of func.sdc"
}

# Group every port with a budget. Each port delay must count from a register clock pin, since
# the model has no pins inside and its session moves the budgets onto the clock edge.
set group_patterns {
    stream_in input {^stream_(tdata\[\d+\]|tvalid|tlast)$}
    stream_out output {^stream_tready$}
    param_in input {^param_(data\[\d+\]|valid)$}
    param_out output {^param_ready$}
    latent_in input {^latent_ready$}
    latent_out output {^latent_(data\[\d+\]|valid)$}
    ring_in input {^ring_in_(data\[\d+\]|valid)$}
    ring_out output {^ring_out_(data\[\d+\]|valid)$}
    scan_core_in input {^scan_in\[(\d|1[0-8])\]$}
    scan_core_out output {^scan_out\[(\d|1[0-8])\]$}
    scan_ring_in input {^scan_in\[19\]$}
    scan_ring_out output {^scan_out\[19\]$}
    reset_in input {^(rst_n|ring_rst_n)$}
}
set port_delays {}
set port_group [dict create]
set references [dict create]
foreach command $commands {
    if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $command -> kind value options]} {
        continue
    }
    set extreme ""
    regexp {(?:^| )(-min|-max)(?: |$)} $options -> extreme
    set understood [expr {[string is double -strict $value]
        && [regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]
        && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference]
        && [regexp {\[get_ports \{([^\}]+)\}\]$} $options -> port]}]
    set rest [regsub -all {\-clock \[get_clocks \{\S+\}\]|\-reference_pin \[get_pins \{[^\}]+\}\]|\[get_ports \{[^\}]+\}\]$|-min|-max|-add_delay} $options ""]
    if {!$understood || [string trim $rest] ne ""} {
        puts "liberty-check: FAIL, port delay not understood: $command"
        exit 1
    }
    foreach extreme [expr {$extreme eq "" ? {-max -min} : $extreme}] {
        lappend port_delays [list $kind $value $clock $extreme $reference $port]
    }
    dict set references $reference 1
    set found [expr {$kind eq "input" ? "other_in" : "other_out"}]
    foreach {name direction pattern} $group_patterns {
        if {$direction eq $kind && [regexp $pattern $port]} {
            set found $name
        }
    }
    dict set port_group $port $found
}
puts "liberty-check: $corner, [llength $port_delays] port delays on [dict size $port_group] ports,\
    counted from [dict size $references] register clock pins"

# Worst setup and hold slack of every budgeted port, with the paths that start or end there
proc port_slacks {label} {
    set lines {}
    dict for {port group} $::port_group {
        set way [expr {[string match *_out $group] ? "-to" : "-from"}]
        foreach {extreme check} {max setup min hold} {
            set paths [find_timing_paths $way [get_ports $port] -path_delay $extreme \
                -group_path_count 1 -endpoint_path_count 1]
            set slack ""
            foreach path $paths {
                set value [get_property $path slack]
                if {$slack eq "" || $value < $slack} {
                    set slack $value
                }
            }
            if {$slack eq ""} {
                set slack none
            } else {
                set slack [format %.3f $slack]
            }
            lappend lines [join [list $label $group $port $check $slack] "\t"]
        }
    }
    return $lines
}

# Translate a port delay to one counted from the clock edge, with the reference pin's arrival at
# this corner taken into the value: early for input min and output max, late for the others
proc edge_delay {delay arrivals} {
    lassign $delay kind value clock extreme reference port
    lassign [dict get $arrivals $reference] early late
    set late_side [expr {($kind eq "input") == ($extreme eq "-max")}]
    set arrival [expr {$late_side ? $late : $early}]
    set shifted [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    return [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s -add_delay \[get_ports {%s}\]" \
        $kind $shifted $clock $extreme $port]
}

set records {}
if {$side eq "flat"} {
    # Load the routed design at one corner with its sign-off parasitics and the resolved constraints
    set ::env(REPORT_CORNER) $corner
    set ::env(LAYOUT_SDC) $sdc_file
    source $::env(FLOW_DIR)/open.tcl
    source [file join [file dirname [info script]] spef_read.tcl]
    read_checked_spef $corner $::env(SPEF)

    # Record each reference register's clock arrival, which the model's session counts from
    set arrivals [dict create]
    foreach reference [dict keys $references] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $reference]]
        if {$pin eq ""} {
            puts "liberty-check: FAIL, reference pin $reference is not in the design"
            exit 1
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            puts "liberty-check: FAIL, no clock arrives at $reference"
            exit 1
        }
        dict set arrivals $reference [list $early $late]
        lappend records [format "reference\t%s\t%.4f\t%.4f" $reference $early $late]
        puts [format "liberty-check: %s, %s arrives at %.3f early and %.3f late" $corner $reference $early $late]
    }

    puts "liberty-check: $corner, timing the flat design"
    lappend records {*}[port_slacks flat]

    # Time the flat design again with the budgets counted from the clock edge, as in the model's
    # session. An output path then loses the reconvergence credit of the clock tree that it
    # shares with the reference register, which the model cannot have either.
    foreach delay $port_delays {
        lassign $delay kind value clock extreme reference port
        unset_${kind}_delay $extreme -clock [get_clocks $clock] [get_ports $port]
    }
    foreach delay $port_delays {
        eval [edge_delay $delay $arrivals]
    }
    puts "liberty-check: $corner, timing the flat design with the budgets on the clock edge"
    lappend records {*}[port_slacks edge]
} elseif {$side eq "model"} {
    set liberty $::env(CHECK_LIBERTY)
    set design rans_decoder
    set wrapper ${design}_wrapper

    # Read the reference arrivals of the flat session of this corner
    set arrivals [dict create]
    set handle [open $::env(CHECK_REFERENCE)]
    foreach line [split [read $handle] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "reference"} {
            dict set arrivals [lindex $fields 1] [lrange $fields 2 3]
        }
    }
    close $handle
    foreach reference [dict keys $references] {
        if {![dict exists $arrivals $reference]} {
            puts "liberty-check: FAIL, the flat session gives no arrival at $reference"
            exit 1
        }
    }

    # Write the wrapper from the port declarations of the hand-off netlist
    set handle [open $::env(CHECK_NETLIST)]
    set declarations {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $declarations] > 0} {
            break
        }
    }
    close $handle
    if {[llength $declarations] == 0} {
        puts "liberty-check: FAIL, no port declarations in $::env(CHECK_NETLIST)"
        exit 1
    }
    set names [lmap declaration $declarations {lindex $declaration 2}]
    set wrapper_file $work_dir/wrapper_$corner.v
    set handle [open $wrapper_file w]
    puts $handle "// $wrapper, written by scripts/liberty_check.tcl"
    puts $handle "module $wrapper ([join $names {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $handle "  [join [concat $direction $range $name] { }];"
    }
    puts $handle "  $design block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    puts "liberty-check: $corner, wrote $wrapper_file with [llength $names] ports"

    # Read the model and the kit's buffers that drive the ports
    source $::env(FLOW_DIR)/settings.tcl
    read_liberty $liberty
    foreach lib [corner_libs [string toupper $corner]] {
        if {[string match *_INVBUF_* [file tail $lib]]} {
            read_liberty $lib
        }
    }
    read_verilog $wrapper_file
    if {![link_design $wrapper]} {
        puts "liberty-check: FAIL, the wrapper does not link with $liberty"
        exit 1
    }
    set block [get_cells block]
    if {[get_property $block ref_name] ne $design || [get_property [get_property $block liberty_cell] name] ne $design} {
        puts "liberty-check: FAIL, the wrapper's instance is not the model's $design cell"
        exit 1
    }

    # Write the wrapper's constraints with the budgets on the clock edge. Keep the design's
    # derates, since the model's delay arcs are written without them, and leave out the
    # commands on the SRAMs and on pins inside the block, which the wrapper lacks.
    set kept {}
    set dropped 0
    foreach command $commands {
        if {[regexp {^set_(input|output)_delay } $command]} {
            continue
        }
        if {[regexp {^current_design } $command]} {
            lappend kept "current_design $wrapper"
        } elseif {[regexp {\[get_(pins|lib_cells) } $command]} {
            puts "liberty-check: $corner, left out: [string range $command 0 119]"
            incr dropped
        } else {
            lappend kept $command
        }
    }
    foreach delay $port_delays {
        lappend kept [edge_delay $delay $arrivals]
    }
    set wrapper_sdc $work_dir/wrapper_$corner.sdc
    set handle [open $wrapper_sdc w]
    puts $handle "# $wrapper constraints at $corner, written by scripts/liberty_check.tcl from [file tail $sdc_file]"
    puts $handle [join $kept "\n"]
    close $handle
    puts "liberty-check: $corner, wrote $wrapper_sdc ($dropped commands left out)"
    read_sdc $wrapper_sdc

    # Stop where a driving cell is missing
    foreach command $commands {
        if {[regexp {^set_driving_cell .*-lib_cell (\S+)} $command -> cell]
                && [get_lib_cells -quiet */$cell] eq ""} {
            puts "liberty-check: FAIL, driving cell $cell is in no library read"
            exit 1
        }
    }

    puts "liberty-check: $corner, timing the model in the wrapper"
    lappend records {*}[port_slacks model]
} else {
    puts "liberty-check: FAIL, CHECK_SIDE must be flat or model, not $side"
    exit 1
}

# Count the port checks without a path, which the comparison must find in both sessions
set untimed 0
foreach record $records {
    if {[string match "*\tnone" $record]} {
        incr untimed
    }
}
set handle [open $out_file w]
puts $handle "# Port slack in ps at $corner ($side), written by scripts/liberty_check.tcl"
puts $handle [join $records "\n"]
close $handle
puts "liberty-check: $corner, wrote $out_file ($untimed port checks without a path)"
exit 0
