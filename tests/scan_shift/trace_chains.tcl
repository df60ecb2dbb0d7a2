# Scan chain tracing

lassign $argv netlist out_dir expected_chains expected_rams
if {$netlist eq "" || $out_dir eq ""} {
    puts stderr "usage: tclsh trace_chains.tcl NETLIST OUT_DIR \[CHAINS\] \[CDF_RAMS\]"
    exit 2
}
if {$expected_chains eq ""} {
    set expected_chains 20
}
if {$expected_rams eq ""} {
    set expected_rams 8
}
if {![file readable $netlist]} {
    puts stderr "scan-trace: missing netlist $netlist"
    exit 1
}
puts "scan-trace: reading $netlist"
set handle [open $netlist r]
set text [read $handle]
close $handle

# Drop comments and attributes
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
regsub -all {\(\*.*?\*\)} $text {} text

# Read every statement of the one module. Each instance is kept as its cell and its pin
# connections, and each net gets the list of pins that it reaches and the cell that drives it.
set cells {}
set sinks [dict create]
set drivers [dict create]
set cdf_rams {}
set outputs [dict create]
set flops {}
set chain_count -1
set unparsed 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|wire|supply[01]|`)} $statement]} {
        continue
    }
    if {[regexp {^endmodule\M(.*)$} $statement -> rest]} {
        if {[string trim $rest] ne ""} {
            puts stderr "scan-trace: more than one module in $netlist, a flat netlist is needed"
            exit 1
        }
        continue
    }
    if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction range high low names]} {
        if {[string trim $names] eq "scan_in"} {
            set chain_count [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
        }
        continue
    }

    # Treat a plain assign as a buffer
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        set instance "assign:$left"
        dict set cells $instance [list assign [dict create A $right Y $left]]
        dict lappend sinks $right [list $instance A]
        dict set drivers $left $instance
        continue
    }
    if {[regexp {^assign\s} $statement]} {
        continue
    }

    # Read an instance and its named connections
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
        puts stderr "scan-trace: unparsed statement: [string range $statement 0 200]"
        incr unparsed
        continue
    }
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)} $connections] {
        dict set pins $pin [string trim $net]
    }
    if {[dict size $pins] != [regexp -all {\.\w+\s*\(} $connections]} {
        puts stderr "scan-trace: unparsed connections of $instance"
        incr unparsed
        continue
    }
    dict set cells $instance [list $cell $pins]
    dict for {pin net} $pins {
        if {$net ne ""} {
            dict lappend sinks $net [list $instance $pin]
        }
    }
    foreach output {Y QN CON SN H L} {
        if {[dict exists $pins $output] && [dict get $pins $output] ne ""} {
            dict set drivers [dict get $pins $output] $instance
        }
    }
    if {[regexp {^SDF} $cell]} {
        lappend flops $instance
    }
    if {$cell eq "fakeram7_64x256"} {
        lappend cdf_rams $instance
    }
}
if {$unparsed > 0} {
    puts stderr "scan-trace: $unparsed statements not understood"
    exit 1
}
puts "scan-trace: [dict size $cells] instances, [llength $flops] scan flops, $chain_count scan inputs"
if {$chain_count != $expected_chains} {
    puts stderr "scan-trace: expected $expected_chains scan inputs, found $chain_count"
    exit 1
}

# Return the scan inputs and scan outputs that a net reaches through buffers, inverters and
# assigns, each with the number of inverters on the way
proc reached {net inversions visited} {
    global sinks cells
    upvar $visited seen
    if {[info exists seen($net)]} {
        return {}
    }
    set seen($net) 1
    set found {}
    if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
        lappend found [list port $index $inversions]
    }
    if {![dict exists $sinks $net]} {
        return $found
    }
    foreach sink [dict get $sinks $net] {
        lassign $sink instance pin
        lassign [dict get $cells $instance] cell pins
        if {$pin eq "SI" && [regexp {^SDF} $cell]} {
            lappend found [list flop $instance $inversions]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV|assign)} $cell] && [dict exists $pins Y]} {
            set step [expr {[regexp {^(INV|CKINV)} $cell] ? 1 : 0}]
            lappend found {*}[reached [dict get $pins Y] [expr {$inversions + $step}] seen]
        }
    }
    return $found
}

# Follow each chain from its scan input to its scan output
set faults 0
set lengths {}
set polarities {}
set report {}
array set chain_of {}
array set position_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set inverters 0
    set first ""
    set last "scan_in\[$chain\]"
    set ended 0
    while {!$ended} {
        array unset seen
        set next [reached $net 0 seen]
        if {[llength $next] != 1} {
            set what [expr {[llength $next] == 0 ? "reaches no scan input or scan output" : "forks into [llength $next] paths"}]
            puts stderr "scan-trace: chain $chain $what after $last"
            incr faults
            break
        }
        lassign [lindex $next 0] kind target inversions
        incr inverters $inversions
        if {$kind eq "port"} {
            if {$target != $chain} {
                puts stderr "scan-trace: chain $chain ends at scan_out\[$target\]"
                incr faults
            }
            set ended 1
            break
        }
        if {[info exists chain_of($target)]} {
            puts stderr "scan-trace: chain $chain reaches $target, which chain $chain_of($target) holds"
            incr faults
            break
        }
        set chain_of($target) $chain
        incr length
        set position_of($target) $length
        if {$first eq ""} {
            set first $target
        }
        set last $target
        lassign [dict get $cells $target] cell pins
        if {![dict exists $pins QN] || [dict get $pins QN] eq ""} {
            puts stderr "scan-trace: chain $chain stops at $target, whose QN is open"
            incr faults
            break
        }
        set net [dict get $pins QN]
    }
    if {!$ended} {
        lappend lengths 0
        lappend polarities 0
        continue
    }

    # Each QN-only scan flop inverts once
    set inverted [expr {($length + $inverters) % 2}]
    lappend lengths $length
    lappend polarities $inverted
    set line [format "chain %2d: %4d flops, %d inverters, %s, from %s to %s" $chain $length $inverters \
        [expr {$inverted ? "inverted" : "not inverted"}] $first $last]
    lappend report $line
    puts "scan-trace: $line"
}

# Every scan flop must sit on exactly one chain
set loose 0
foreach flop $flops {
    if {![info exists chain_of($flop)]} {
        if {$loose < 10} {
            puts stderr "scan-trace: scan flop $flop is on no chain"
        }
        incr loose
    }
}
if {$loose > 0} {
    puts stderr "scan-trace: $loose scan flops are on no chain"
    incr faults
}

# Find what drives the write enable of each CDF SRAM, through buffers and inverters
proc source_of {net} {
    global drivers cells chain_of position_of
    while {[dict exists $drivers $net]} {
        set instance [dict get $drivers $net]
        lassign [dict get $cells $instance] cell pins
        if {[regexp {^(BUF|HB|INV|CKINV|assign)} $cell] && [dict exists $pins A]} {
            set net [dict get $pins A]
            continue
        }
        set name [string trimleft $instance \\]
        if {[info exists chain_of($instance)]} {
            return "chain $chain_of($instance) flop $position_of($instance) ($name)"
        }
        return "$cell $name"
    }
    return "net $net"
}

set ram_names {}
set ram_sources {}
set ram_enables {}
foreach ram $cdf_rams {
    lassign [dict get $cells $ram] cell pins
    if {![dict exists $pins we_in] || [dict get $pins we_in] eq ""} {
        puts stderr "scan-trace: CDF SRAM $ram has no write enable"
        incr faults
        continue
    }
    set name [string trimleft $ram \\]
    set source [source_of [dict get $pins we_in]]
    lappend ram_names "\"$name\""
    lappend ram_sources "\"$source\""
    lappend ram_enables [expr {[string index $ram 0] eq "\\" ? "dut.$ram .we_in" : "dut.$ram.we_in"}]
    puts "scan-trace: CDF SRAM $name, write enable from $source"
}
if {[llength $ram_names] < $expected_rams} {
    puts stderr "scan-trace: found [llength $ram_names] CDF SRAMs to watch, expected $expected_rams"
    incr faults
}

# Write the chains and the watched SRAMs for the bench
file mkdir $out_dir
set handle [open $out_dir/chains.svh w]
puts $handle "// Traced from [file normalize $netlist]; do not edit"
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $polarities {, }]};"
close $handle
set handle [open $out_dir/cdf_rams.svh w]
puts $handle "// Traced from [file normalize $netlist]; do not edit"
puts $handle "localparam int CDF_RAMS_EXPECTED = $expected_rams;"
puts $handle "localparam int CDF_RAMS = [llength $ram_names];"
if {[llength $ram_names] > 0} {
    puts $handle "localparam string CDF_RAM_NAMES \[CDF_RAMS\] = '{\n  [join $ram_names ",\n  "]\n};"
    puts $handle "localparam string CDF_RAM_SOURCES \[CDF_RAMS\] = '{\n  [join $ram_sources ",\n  "]\n};"
    puts $handle "wire \[CDF_RAMS-1:0\] cdf_ram_write = {\n  [join [lreverse $ram_enables] ",\n  "]\n};"
}
close $handle
set handle [open $out_dir/chains.txt w]
puts $handle [join $report \n]
close $handle

if {$faults > 0} {
    puts stderr "scan-trace: FAIL, $faults faults in the chains or CDF SRAMs"
    exit 1
}
set total 0
foreach length $lengths {
    incr total $length
}
puts "scan-trace: $chain_count chains, $total scan flops, all stitched"
