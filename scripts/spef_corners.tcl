# Parasitics of each sign-off corner

source $::env(FLOW_DIR)/settings.tcl
set spef_files $::env(SPEF_FILES)

# Read the slow Liberty ahead of the kit's RC script, so that its values are taken in the
# library's units (kohm). Every cell needs its view, because the extraction read 16% more
# capacitance with some cells missing.
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
source $platform/setRC.tcl

# Check the via resistance. The rules file has none, so the extraction takes it from the database.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "CUT" && [regexp {^V[1-7]$} $name]} {
        set ohms [$layer getResistance]
        puts [format "spef: %s %.2f ohm a cut" $name $ohms]
        if {$ohms < 1.0} {
            puts "spef: FAIL, $name has no via resistance"
            exit 1
        }
    }
}

# Extract once and write a file for each corner. ASAP7 has one set of rules, so the slow,
# typical and fast corners all take model 0 of it, as the sign-off does.
define_process_corner -ext_model_index 0 [lindex [dict keys $spef_files] 0]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
dict for {corner path} $spef_files {
    puts "spef: writing $corner to $path"
    write_spef $path
}
