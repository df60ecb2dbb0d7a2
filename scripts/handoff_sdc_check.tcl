# Check of resolved hand-off constraints

source $::env(FLOW_DIR)/settings.tcl
set mode $::env(HANDOFF_MODE)
set spef_files $::env(SPEF_FILES)
set sdc $::env(SDC_CHECK)

# Load every corner, the layout and the resolved constraints, which may source nothing
set corners [dict keys $spef_files]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_IN)
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $text]} {
    puts "sdc: FAIL, $sdc sources another file"
    exit 1
}
puts "sdc: timing the layout with $sdc"
read_sdc $sdc
dict for {corner path} $spef_files {
    read_spef -corner $corner $path
}
source [file join [file dirname [info script]] handoff_timing.tcl]
set found [dict create]
foreach line [split [timing_summary] "\n"] {
    lassign [split $line "\t"] key value
    dict set found $key $value
}

# Time the same endpoints as the mode's own constraints did in the router's session
set handle [open $::env(SLACK_RECORD)]
set expected [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] key value
    dict set expected $key $value
}
close $handle
set failures 0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    if {![dict exists $expected $key] || ![dict exists $found $key]} {
        puts "sdc: FAIL, $key is timed with one of the mode's constraints and $sdc only"
        incr failures
    }
}
if {[dict get $found check_setup] ne ""} {
    puts "sdc: FAIL, the timer's checks report: [dict get $found check_setup]"
    incr failures
}

# Compare each corner's worst slack with the sign-off's, in ps. The router's timer reads release
# 1.1's worst hold path, between two registers, 0.023 ps above the sign-off with the same
# constraints and parasitics, where OpenROAD, whose timer the sign-off uses, reads it equal.
# OpenROAD cannot stand in, since it leaves the registers behind the clock gates untimed in the
# shift mode. The check allows 0.05 ps for the timers' arithmetic.
set allowance 0.05
set handle [open $::env(SIGNOFF_SLACK)]
set signoff [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line slack_mode corner side value
    dict set signoff $slack_mode $corner $side $value
}
close $handle
puts [format "sdc: %-6s %-5s %12s %12s %10s" corner check sign-off resolved difference]
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        if {![dict exists $signoff $mode $corner $side]} {
            puts "sdc: FAIL, the sign-off gives no $check slack of mode $mode at $corner"
            incr failures
            continue
        }
        set reference [dict get $signoff $mode $corner $side]
        set resolved [tcl::mathfunc::min {*}[dict get $found "worst $corner $side"]]
        set difference [expr {$resolved - $reference}]
        puts [format "sdc: %-6s %-5s %12.3f %12.3f %+10.3f" $corner $check $reference $resolved $difference]
        if {$difference > $allowance} {
            puts "sdc: FAIL, the resolved constraints read $check at $corner [format %.3f $difference] ps more optimistic than the sign-off"
            incr failures
        }
    }
}
if {$failures > 0} {
    puts "sdc: FAIL ($failures)"
    exit 1
}
puts "sdc: PASS, $sdc times the same [dict size $found] slack and check entries as the mode's constraints and reads no corner more than $allowance ps more optimistically than the sign-off"
