# Equivalence of a netlist with the RTL

proc usage {} {
    puts stderr "usage: tclsh equivalence.tcl NAME NETLIST \[-stages DIR\] \[-middle NETLIST\] \[-scan\]"
    exit 5
}

set name [lindex $argv 0]
set netlist [lindex $argv 1]
if {$name eq "" || $netlist eq ""} {
    usage
}
set stages ""
set middle ""
set scan 0
for {set i 2} {$i < [llength $argv]} {incr i} {
    switch -- [lindex $argv $i] {
        -stages {
            incr i
            set stages [lindex $argv $i]
        }
        -middle {
            incr i
            set middle [lindex $argv $i]
        }
        -scan {
            set scan 1
        }
        default {
            usage
        }
    }
}

set synth [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "gatesyn"}]
set equiv [expr {[info exists ::env(EQUIV)] ? $::env(EQUIV) : "eqcheck"}]
set threads [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 4}]
set wall_budget [expr {[info exists ::env(EQUIV_WALL_S)] ? $::env(EQUIV_WALL_S) : 2400}]
source $::env(FLOW_DIR)/settings.tcl

# Check the inputs before any work
if {$middle ne "" && $stages eq ""} {
    usage
}
foreach file [list $netlist {*}$middle {*}$slow_libs {*}$macro_libs] {
    if {![file readable $file]} {
        puts stderr "equivalence: missing input $file"
        exit 5
    }
}
if {$stages ne "" && ![file isdirectory $stages]} {
    puts stderr "equivalence: missing stages folder $stages"
    exit 5
}

# Work in the real folder with every input one folder below, since the checker refuses paths
# through a symbolic link and inputs in its working folder
set work [exec realpath -m $::env(EQUIV_DIR)/$name]
file delete -force $work
file mkdir $work/in
puts "equivalence: $name in $work"

# Write the reference from the RTL, without the simulation models
set rtl_files [lsort [glob $::env(RTL_DIR)/*.sv]]
set libs [concat $slow_libs $macro_libs]
set ref_command [list $synth ref --top $design -G LANES=$lanes -o $work/in/ref.v --findings $work/in/ref.findings]
foreach lib $libs {
    lappend ref_command --lib $lib
}
if {$scan} {
    lappend ref_command --remove-port scan_out
}
puts "equivalence: writing the reference of [llength $rtl_files] RTL files"
if {[catch {exec {*}$ref_command {*}$rtl_files >@stdout 2>@stderr} message]} {
    puts stderr "equivalence: the reference was not written: $message"
    exit 5
}
# Show the findings that bear on the proof, leaving out the lists of names
set handle [open $work/in/ref.findings r]
set findings {}
foreach line [split [read $handle] \n] {
    if {$line ne "" && [lindex $line 0] ni {wire memory module file box}} {
        lappend findings $line
    }
}
close $handle
puts "equivalence: [llength $findings] findings on the reference"
foreach line $findings {
    puts "  $line"
}

# Copy a netlist into the job. A scan netlist loses its scan outputs, as the reference does,
# and its scan path is held off by the scan enable.
proc copy_netlist {from to scan} {
    set handle [open $from r]
    set text [read $handle]
    close $handle
    if {$scan} {
        set header_end [string first ");" $text]
        set header [string range $text 0 $header_end]
        set removed [regsub {,\s*scan_out\M} $header {} header]
        if {!$removed} {
            set removed [regsub {\mscan_out\s*,\s*} $header {} header]
        }
        set body [string range $text [expr {$header_end + 1}] end]
        set declared [regsub {\n\s*output\s+\[19:0\]\s+scan_out\s*;} $body "\n wire \[19:0\] scan_out;" body]
        if {!$removed || !$declared} {
            puts stderr "equivalence: scan_out not found in the ports of $from"
            exit 5
        }
        set text "$header$body"
    }
    set handle [open $to w]
    puts -nonewline $handle $text
    close $handle
}

copy_netlist $netlist $work/in/netlist.v $scan

# Copy the stages of synthesis as hints
set hints {}
if {$stages ne ""} {
    file copy $stages $work/in/stages
    set hints [list in/stages]
}

# Add the synthesized netlist as the last stage on the way to a layout netlist. Without it the
# search found no relation between the registers of the placed netlist and the RTL.
if {$middle ne ""} {
    copy_netlist $middle $work/in/stages/synthesized.v $scan
    set handle [open $work/in/stages/hints.lec r]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    set guided 0
    set handle [open $work/in/stages/hints.lec w]
    foreach line $lines {
        if {[lindex $line 0] eq "guide"} {
            append line " synthesized"
            set guided 1
        }
        puts $handle $line
    }
    if {!$guided} {
        puts $handle "guide synthesized"
    }
    puts $handle "middle synthesized synthesized.v $design"
    close $handle
}

# Write the job
set quoted {}
foreach lib $libs {
    lappend quoted '$lib'
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk'\]"

# Turn the pulse rule off, as a job with two clocks needs. Glitches and clock crossings then go
# unchecked here and are left to the crossing check of sign-off.
puts $job "control_rule: off"
if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
if {[llength $hints] > 0} {
    puts $job "hints: \['[lindex $hints 0]'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall_budget"
puts $job "report_json: report.json"
puts $job "log_file: check.log"
close $job

# Prove
puts "equivalence: proving [file tail $netlist] against the RTL, at most $wall_budget s on $threads threads"
cd $work
set start [clock milliseconds]
set status [catch {exec $equiv --config job.yaml >@stdout 2>@stderr} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
        set code [lindex $error_code 2]
    } else {
        puts stderr "equivalence: the checker did not run: $message"
        set code 5
    }
}
puts [format "equivalence: %s exit %d after %.1f s" $name $code $seconds]
if {$code == 0} {
    puts "EQUIVALENCE PASS $name"
} else {
    puts "EQUIVALENCE FAIL $name"
}
exit [expr {$code == 0 ? 0 : 1}]
