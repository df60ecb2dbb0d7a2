# Parasitics of each sign-off corner, checked on the database

source $::env(FLOW_DIR)/settings.tcl
source [file join [file dirname [info script]] spef_read.tcl]
set spef_files $::env(SPEF_FILES)

# Load every corner, as the constraints' read-back does
set corners [dict keys $spef_files]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_IN)

# Check the names and read each file
dict for {corner path} $spef_files {
    read_checked_spef $corner $path
}
puts "spef: PASS, [join $corners {, }] read with every loaded net annotated"
