# Hold buffers and repair cells

# A chain of hold buffers counts for the input ports when it starts at a port (through the
# port's own buffer), for the SRAM inputs when it ends at an SRAM pin, else for register paths.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set label $::env(COUNT_LABEL)
set out [open $::env(COUNT_OUT) w]
puts "hold-buffers: $label, [llength [$block getInsts]] instances"

# Kind of a cell by its name
proc cell_kind {name master} {
    foreach {pattern kind} {
        {^hold(_restored)?[0-9]*$} hold
        {^rebuffer[0-9]+$} rebuffer
        {^remap[0-9]+$} remap
        {^load_slew[0-9]+$} slew_buffer
        {^split[0-9]+$} split
        {^input[0-9]+$} input_buffer
        {^output[0-9]+$} output_buffer
        {^(clkbuf|clkload|sram_clock|clock_trunk|input_port|scan_en_port)} clock_and_ports
        {^spare} spare
        {^decap} decap
        {^TAP} tap
        {^PHY} endcap
        {^FILLER} filler
    } {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    if {[string match fakeram* $master]} {
        return sram
    }
    return logic
}

# Value of a key, or a default
proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

# Area of an instance in square microns
proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Count the placed cells by kind
set count {}
set cell_area {}
foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getName] [[$inst getMaster] getName]]
    dict incr count $kind
    dict set cell_area $kind [expr {[value_or $cell_area $kind 0.0] + [area $inst]}]
}
puts $out "# $label: placed cells by kind, written by scripts/hold_buffers.tcl"
puts $out [format "%-16s %8s %12s" kind cells "area (um2)"]
foreach kind [lsort [dict keys $count]] {
    puts $out [format "%-16s %8d %12.2f" $kind [dict get $count $kind] [dict get $cell_area $kind]]
}

# Driver of an instance's input, past hold buffers and port buffers
proc is_hold {inst} {
    regexp {^hold(_restored)?[0-9]*$} [$inst getName]
}
proc source_of {inst} {
    while 1 {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return none
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]] > 0} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return port
                }
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        if {[is_hold $driver] || [regexp {^input[0-9]+$} [$driver getName]]} {
            set inst $driver
            continue
        }
        return cell
    }
}

# Whether the chain from an instance's output reaches an SRAM pin
proc reaches_sram {inst} {
    set front [list $inst]
    while {[llength $front] > 0} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set sink [$load getInst]
                    if {[string match fakeram* [[$sink getMaster] getName]]} {
                        return 1
                    }
                    if {[is_hold $sink]} {
                        lappend next $sink
                    }
                }
            }
        }
        set front $next
    }
    return 0
}

# Sort the hold buffers by the kind of path
set hold_count {}
set hold_master {}
set hold_area {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    if {[source_of $inst] eq "port"} {
        set path input_ports
    } elseif {[reaches_sram $inst]} {
        set path sram_inputs
    } else {
        set path register_paths
    }
    set master [[$inst getMaster] getName]
    dict incr hold_count $path
    dict incr hold_master "$path [regsub {_ASAP7_75t} $master {}]"
    dict set hold_area $path [expr {[value_or $hold_area $path 0.0] + [area $inst]}]
}
puts $out "\n# $label: hold buffers by kind of path"
puts $out [format "%-16s %8s %12s  %s" path cells "area (um2)" masters]
set total 0
foreach path {input_ports sram_inputs register_paths} {
    set masters {}
    dict for {key number} $hold_master {
        lassign $key kind master
        if {$kind eq $path} {
            lappend masters "$master $number"
        }
    }
    set number [value_or $hold_count $path 0]
    incr total $number
    puts $out [format "%-16s %8d %12.2f  %s" $path $number [value_or $hold_area $path 0.0] [join [lsort $masters] {, }]]
}
if {$total != [value_or $count hold 0]} {
    puts "hold-buffers: FAIL, $total of [value_or $count hold 0] hold buffers sorted"
    exit 1
}
close $out
puts "hold-buffers: $label, $total hold buffers, wrote $::env(COUNT_OUT)"
