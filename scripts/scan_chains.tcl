# Scan chain definition

lassign $argv netlist out_file work_dir clock_map
if {$netlist eq "" || $out_file eq "" || $work_dir eq "" || $clock_map eq ""} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST OUT_FILE WORK_DIR \"FIRST-LAST:CLOCK ...\""
    exit 2
}

# Expected clock of each chain
set expected_clock [dict create]
foreach entry $clock_map {
    if {![regexp {^(\d+)(?:-(\d+))?:(\S+)$} $entry -> first last clock]} {
        puts stderr "scan-chains: cannot read '$entry', give FIRST-LAST:CLOCK"
        exit 2
    }
    if {$last eq ""} {
        set last $first
    }
    for {set chain $first} {$chain <= $last} {incr chain} {
        dict set expected_clock $chain $clock
    }
}

# Parse the netlist and check the stitching with the scan test's own tracer. It leaves the
# instances, the sinks of each net, the netlist text and its proc reached behind.
set tracer [file join [file dirname [file dirname [file normalize [info script]]]] tests scan_shift trace_chains.tcl]
set argv [list $netlist $work_dir [dict size $expected_clock]]
source $tracer

# Driver of each net, and the input ports
set drivers [dict create]
dict for {instance entry} $cells {
    lassign $entry cell pins
    foreach pin {Y GCLK} {
        if {[dict exists $pins $pin]} {
            dict set drivers [dict get $pins $pin] $instance
        }
    }
}
set inputs {}
foreach {-> name} [regexp -all -inline -line {^\s*input\s+(?:\[\d+:\d+\]\s*)?(\S+?)\s*$} [string map {; \n} $text]] {
    lappend inputs $name
}

# Follow a net back through buffers, inverters and clock gates to the input port that drives
# it. Returns the port and the number of inverters on the way.
set source_cache [dict create]
proc source_of {net} {
    global drivers cells inputs source_cache
    set start $net
    set path {}
    while {![dict exists $source_cache $net]} {
        if {$net in $inputs} {
            dict set source_cache $net [list $net 0]
            break
        }
        if {![dict exists $drivers $net]} {
            error "net $net of $start has no driver and is no input port"
        }
        set instance [dict get $drivers $net]
        lassign [dict get $cells $instance] cell pins
        if {[regexp {^(BUF|HB|assign)} $cell]} {
            set step 0
            set pin A
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            set step 1
            set pin A
        } elseif {[regexp {^ICG} $cell]} {
            set step 0
            set pin CLK
        } else {
            error "net $start passes through $cell [string trim $instance]"
        }
        lappend path [list $net $step]
        if {[llength $path] > 1000} {
            error "net $start loops through [string trim $instance]"
        }
        set net [dict get $pins $pin]
    }
    lassign [dict get $source_cache $net] port behind
    foreach step [lreverse $path] {
        lassign $step hop inversion
        incr behind $inversion
        dict set source_cache $hop [list $port $behind]
    }
    return [dict get $source_cache $start]
}

proc plain_name {name} {
    string trim [string trimleft $name \\]
}

# Walk each chain from its scan input and note every stage with the inverters ahead of it
set chains {}
set faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set stages {}
    while 1 {
        array unset seen
        lassign [lindex [reached $net 0 seen] 0] kind target inverters
        if {$kind eq "port"} {
            set tail_inverters $inverters
            break
        }
        lassign [dict get $cells $target] cell pins
        if {[regexp {^SDFH} $cell]} {
            set edge rising
        } elseif {[regexp {^SDFL} $cell]} {
            set edge falling
        } else {
            puts stderr "scan-chains: $target is a $cell, of no known clock edge"
            exit 1
        }
        if {[catch {source_of [dict get $pins CLK]} clock]} {
            puts stderr "scan-chains: clock of [plain_name $target]: $clock"
            exit 1
        }
        if {[catch {source_of [dict get $pins SE]} enable]} {
            puts stderr "scan-chains: scan enable of [plain_name $target]: $enable"
            exit 1
        }
        lassign $clock clock_port clock_inversions
        if {$clock_inversions % 2} {
            set edge [expr {$edge eq "rising" ? "falling" : "rising"}]
        }
        lassign $enable enable_port enable_inversions
        lappend stages [list [plain_name $target] $cell $inverters "$clock_port $edge" \
            "$enable_port [expr {$enable_inversions % 2 ? 0 : 1}]"]
        set net [dict get $pins QN]
    }

    # One clock, edge and scan enable for the whole chain
    set clocks [lsort -unique [lmap stage $stages {lindex $stage 3}]]
    set enables [lsort -unique [lmap stage $stages {lindex $stage 4}]]
    if {[llength $clocks] != 1 || [llength $enables] != 1} {
        puts stderr "scan-chains: chain $chain mixes clocks ([join $clocks {, }]) or enables ([join $enables {, }])"
        incr faults
    }
    set clock [lindex $clocks 0]
    set want [dict get $expected_clock $chain]
    if {[lindex $clock 0] ne $want} {
        puts stderr "scan-chains: chain $chain is clocked by [lindex $clock 0], not $want"
        incr faults
    }

    # Each SDFH stores its scan input and drives the next stage from QN, so each stage and each
    # inverter between stages flips the bit once
    set length [llength $stages]
    set loads {}
    set flips 0
    foreach stage $stages {
        incr flips [lindex $stage 2]
        lappend loads [expr {$flips % 2}]
        incr flips
    }
    set unloads {}
    set flips [expr {1 + $tail_inverters}]
    foreach stage [lreverse $stages] {
        lappend unloads [expr {$flips % 2}]
        incr flips [expr {1 + [lindex $stage 2]}]
    }
    set unloads [lreverse $unloads]
    set inverted [expr {([lindex $loads end] + [lindex $unloads end]) % 2}]
    if {$inverted != [lindex $polarities $chain]} {
        puts stderr "scan-chains: chain $chain polarity disagrees with the scan test's tracer"
        incr faults
    }
    lappend chains [dict create number $chain length $length clock $clock enable [lindex $enables 0] \
        inverted $inverted stages $stages loads $loads unloads $unloads tail $tail_inverters]
    puts [format "scan-chains: chain %2d on %s, %d stages" $chain $clock $length]
}
if {$faults > 0} {
    puts stderr "scan-chains: FAIL, $faults faults in the chains"
    exit 1
}

# Write the definition
set words {0 same 1 inverted}
set handle [open $out_file w]
set notes {
    "Stages are listed from scan_in to scan_out, in the order the tester shifts them, so the bit"
    "applied first sits in the last stage once the chain is loaded. Every scan flop takes its"
    "scan input and drives the next stage from its inverting output, so the bit flips at each"
    "stage and at each inverter between stages (column 'inverters')."
    ""
    "Column 'load' tells whether the value a flop holds, in the polarity of its D input, is the"
    "bit that was applied at scan_in (same) or its complement (inverted). Column 'unload' tells"
    "the same of the bit that this value gives at scan_out."
}
puts $handle "# Scan chains of [file tail $netlist], traced from the netlist"
puts $handle "#"
foreach note $notes {
    puts $handle [string trimright "# $note"]
}
puts $handle ""
puts $handle [format "%-5s  %-12s  %-13s  %6s  %-16s  %-10s  %s" chain scan_in scan_out length clock enable polarity]
foreach entry $chains {
    dict with entry {
        puts $handle [format "%-5d  %-12s  %-13s  %6d  %-16s  %-10s  %s" $number "scan_in\[$number\]" \
            "scan_out\[$number\]" $length $clock [join $enable =] [dict get $words $inverted]]
    }
}
foreach entry $chains {
    dict with entry {
        puts $handle ""
        puts $handle "chain $number"
        puts $handle "  scan_in    scan_in\[$number\]"
        puts $handle "  scan_out   scan_out\[$number\]"
        puts $handle "  length     $length"
        puts $handle "  clock      $clock"
        puts $handle "  enable     [join $enable =]"
        puts $handle "  polarity   [dict get $words $inverted] at scan_out after $length shifts"
        puts $handle [format "  %8s  %-8s  %-8s  %9s  %-20s  %s" stage load unload inverters cell instance]
        set position 0
        foreach stage $stages load $loads unload $unloads {
            lassign $stage instance cell inverters
            puts $handle [format "  %8d  %-8s  %-8s  %9d  %-20s  %s" [incr position] [dict get $words $load] \
                [dict get $words $unload] $inverters $cell $instance]
        }
        puts $handle "  inverters before scan_out  $tail"
        puts $handle "end chain $number"
    }
}
close $handle
puts "scan-chains: wrote [llength $chains] chains to $out_file"
