# Hand-off timing view and abstract

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set work_dir $views_dir
if {[info exists ::env(VIEWS_WORK_DIR)]} {
    set work_dir $::env(VIEWS_WORK_DIR)
}
file mkdir $views_dir $work_dir

# Drop the driving cells from the constraints, or the timing model counts the clock port's
# driver into every arc and the top reads hold too well
set source_sdc $::env(CONSTRAINTS_DIR)/func.sdc
if {[info exists ::env(VIEWS_SDC)]} {
    set source_sdc $::env(VIEWS_SDC)
}
set source [open $source_sdc]
set lines [split [read $source] "\n"]
close $source
set views_sdc $work_dir/func_views_$corner.sdc
set target [open $views_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $target
set ::env(LAYOUT_SDC) $views_sdc

# Load one corner with the final parasitics
source $::env(FLOW_DIR)/open.tcl
source [file join [file dirname [info script]] spef_read.tcl]
read_checked_spef $corner $::env(SPEF)
read_sdc $views_sdc

# Check that resolved constraints under the kit-scaled SRAM derates hold this corner's row
if {[info exists ::env(VIEWS_SDC)] && [info exists ::env(SRAM_DERATES)] && $::env(SRAM_DERATES) eq "kit"} {
    source [file join [file dirname [info script]] sram_derates.tcl]
    set handle [open $source_sdc]
    set resolved [read $handle]
    close $handle
    if {[catch {sram_derates_check $resolved $func_sdc $corner [list $cdf_macro $stream_macro]} result]} {
        foreach line [split $result "\n"] {
            puts "views: FAIL, $line"
        }
        exit 1
    }
    puts "views: $corner SRAM derates [join $result { }] from [file tail $source_sdc]"
}

# Write the corner's Liberty, and the abstract once
puts "views: writing the $corner timing model"
write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "ss"} {
    puts "views: writing the abstract"
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
