# Kit cell wrappers for simulation

lassign $argv out_dir
if {$out_dir eq ""} {
    puts stderr "usage: tclsh wrap_kit_cells.tcl OUT_DIR"
    exit 2
}
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set kit_dir $platform/verilog/stdcell

# Find the RVT models and the empty physical cells
set models [lsort [glob -nocomplain $kit_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $models] != 5} {
    puts stderr "wrap: expected the five RVT model files in $kit_dir, found [llength $models]"
    exit 1
}
lappend models $kit_dir/empty.v
foreach model $models {
    if {![file readable $model]} {
        puts stderr "wrap: missing kit model $model"
        exit 1
    }
}

# Write a wrapper per cell and flavour. The kit has Verilog models of its RVT cells only, so
# each LVT and SLVT name instantiates its RVT twin.
file mkdir $out_dir
set wrappers [open $out_dir/kit_wrappers.v w]
puts $wrappers "// Generated from the kit's RVT models; do not edit"
set count 0
foreach model $models {
    set handle [open $model r]
    set lines [split [read $handle] \n]
    close $handle
    set name ""
    foreach line $lines {
        if {[regexp {^module\s+(\w+)_ASAP7_75t_R\s*(\([^)]*\))?\s*;} $line -> name ports]} {
            set declarations {}
            continue
        }
        if {$name eq ""} {
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s[^;]*;} $line declaration]} {
            lappend declarations [string trim $declaration]
            continue
        }
        if {![regexp {^endmodule} $line]} {
            continue
        }

        # Connect every pin by name
        set connections {}
        foreach declaration $declarations {
            regsub {^(input|output|inout)\s} $declaration {} list
            foreach pin [split [string trim $list " \t;"] ,] {
                set pin [string trim $pin]
                lappend connections ".$pin\($pin\)"
            }
        }
        foreach flavour {L SL} {
            puts $wrappers "module ${name}_ASAP7_75t_$flavour $ports;"
            foreach declaration $declarations {
                puts $wrappers "  $declaration"
            }
            if {[llength $connections] > 0} {
                puts $wrappers "  ${name}_ASAP7_75t_R u_cell ([join $connections {, }]);"
            }
            puts $wrappers "endmodule"
            incr count
        }
        set name ""
    }
}
close $wrappers

# List the models for the simulator
set options [open $out_dir/kit_cells.f w]
foreach model $models {
    puts $options "-v $model"
}
puts $options "-v [file normalize $out_dir/kit_wrappers.v]"
close $options
puts "wrap: $count wrappers of [llength $models] kit model files in $out_dir"
