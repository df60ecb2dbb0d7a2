# Resolved constraints of one mode

source $::env(FLOW_DIR)/settings.tcl
source [file join [file dirname [info script]] spef_read.tcl]
set mode $::env(HANDOFF_MODE)
set mode_sdc $constraints_dir/$mode.sdc
if {$mode eq "func"} {
    set mode_sdc $func_sdc
}
set mode_name [file tail $mode_sdc]
set spef_files $::env(SPEF_FILES)
set record_file $::env(SLACK_RECORD)

# Load every corner
set corners [dict keys $spef_files]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block clock_tree_built] ne "NULL"} {
    set ::clock_tree_built 1
}

# Worst slack of each path group, the slack of every endpoint that a port starts or ends, and
# the constraint check, at each corner. Each line is a key and its value, separated by a tab.
proc timing_summary {} {
    set found [dict create]
    set ports [list from [all_inputs -no_clocks] to [all_outputs]]
    foreach corner $::corners {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 \
                -endpoint_path_count 1]
            set slacks [lmap path $paths {format %.3f [sta::time_sta_ui [$path slack]]}]
            dict set found "worst $corner $side" [lsort -real $slacks]
            foreach {way pins} $ports {
                set paths [find_timing_paths -$way $pins -path_delay $side -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1]
                foreach path $paths {
                    set endpoint [get_full_name [get_property $path endpoint]]
                    dict set found "port $way $corner $side $endpoint" \
                        [format %.3f [sta::time_sta_ui [$path slack]]]
                }
            }
        }
    }
    with_output_to_variable setup_text {check_setup -verbose}
    dict set found "check_setup" [string map {"\n" " | "} [string trim $setup_text]]
    return [join [lmap key [lsort [dict keys $found]] {string cat $key "\t" [dict get $found $key]}] "\n"]
}

proc read_parasitics {} {
    dict for {corner path} $::spef_files {
        read_checked_spef $corner $path
    }
}

# Check a resolved file: read it without the helper and time the layout as before
if {[info exists ::env(SDC_CHECK)]} {
    set sdc $::env(SDC_CHECK)
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*source\s} $text]} {
        puts "sdc: FAIL, $sdc sources another file"
        exit 1
    }
    puts "sdc: timing the layout with $sdc"
    read_sdc $sdc
    read_parasitics
    set handle [open $record_file]
    set expected [dict create]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign [split $line "\t"] key value
        dict set expected $key $value
    }
    close $handle
    set found [dict create]
    foreach line [split [timing_summary] "\n"] {
        lassign [split $line "\t"] key value
        dict set found $key $value
    }
    set differences 0
    foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set want nothing
        set have nothing
        if {[dict exists $expected $key]} {
            set want [dict get $expected $key]
        }
        if {[dict exists $found $key]} {
            set have [dict get $found $key]
        }
        if {$want ne $have} {
            if {[incr differences] <= 20} {
                puts "sdc: $key: expected $want, found $have"
            }
        }
    }
    if {$differences > 0} {
        puts "sdc: FAIL, $sdc times the layout otherwise than constraints/$mode_name ($differences differences)"
        exit 1
    }
    puts "sdc: PASS, $sdc gives the same [dict size $found] slack and check figures as constraints/$mode_name"
    exit 0
}

# Read the mode's constraints, then again with the wires, so the port budgets take the mean
# clock arrival as the sign-off timer finds it
puts "sdc: timing the layout with constraints/$mode_name"
read_sdc $mode_sdc
read_parasitics
read_sdc $mode_sdc

# Record the timing for the check of the resolved file
set handle [open $record_file w]
puts $handle [timing_summary]
close $handle

# Write the constraints as the timer holds them
set sdc $::env(SDC_OUT)
write_sdc -no_timestamp $sdc.raw
set handle [open $sdc.raw]
set lines [split [read $handle] "\n"]
close $handle
file delete $sdc.raw

# Drop the writer's banner, which lists every corner's libraries, the driving cells' library,
# which names one corner, and the derates that each corner's SRAM views repeat
set kept {}
set seen [dict create]
set continued 0
while {[string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
}
foreach line $lines {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    set single [expr {!$continued && ![string match {*\\} $line] && [regexp {^[^#\s]} $line]}]
    set continued [string match {*\\} $line]
    if {$single && [dict exists $seen $line]} {
        continue
    }
    dict set seen $line 1
    lappend kept $line
}
set text [join $kept "\n"]
foreach corner $corners {
    if {[regexp -nocase "_${corner}_nldm" $text]} {
        puts "sdc: FAIL, the resolved constraints still name a library of the $corner corner"
        exit 1
    }
}

set handle [open $sdc w]
puts $handle "# $design constraints, mode $mode, resolved on the final layout"
puts $handle "# From constraints/$mode_name. Each port budget counts from the register clock pin"
puts $handle "# nearest the mean clock arrival over the corners [join $corners {, }]."
puts $handle "# Units are the libraries': ps and fF."
puts $handle $text
close $handle
puts "sdc: wrote $sdc"
