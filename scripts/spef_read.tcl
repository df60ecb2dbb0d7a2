# Checked reading of hand-off parasitics

# Read one corner's SPEF, and fail if it names a net that the database lacks or leaves a loaded
# net without wires. The router's timer finds a misnamed net by its pins and times it anyway,
# but other timers drop it, so the names are compared here before reading.
proc read_checked_spef {corner spef} {
    set block [ord::get_db_block]
    set file_name [file tail $spef]

    # Compare the name of every D_NET with the database
    set names [dict create]
    set count 0
    set strangers {}
    foreach line [split [exec grep -E {^\*([0-9]+ |D_NET )} $spef] "\n"] {
        if {[regexp {^\*D_NET (\S+)} $line -> name]} {
            incr count
            if {[regexp {^\*([0-9]+)$} $name -> index]} {
                if {![dict exists $names $index]} {
                    lappend strangers $name
                    continue
                }
                set name [dict get $names $index]
            }
            # SPEF escapes every special character; the database escapes only brackets and slashes
            set db_name [regsub -all {\\([^][/\\])} $name {\1}]
            if {[$block findNet $db_name] eq "NULL"} {
                lappend strangers $name
            }
        } elseif {[regexp {^\*([0-9]+) (\S+)} $line -> index name]} {
            dict set names $index $name
        }
    }
    foreach name [lrange $strangers 0 19] {
        puts "spef: $corner, $file_name names $name, which is no net of the database"
    }
    if {$count == 0 || [llength $strangers] > 0} {
        puts "spef: FAIL, [llength $strangers] of the $count nets in $file_name are not in the database"
        exit 1
    }
    puts "spef: $corner, all $count nets of $file_name are in the database"

    read_spef -corner $corner $spef

    # List the loaded nets that got no wire capacitance at this corner
    set scene [sta::find_scene $corner]
    set loaded 0
    set bare {}
    foreach db_net [$block getNets] {
        if {[$db_net getSigType] in {POWER GROUND}} {
            continue
        }
        set net [sta::db_net_to_sta $db_net]
        if {[llength [sta::net_driver_pins $net]] == 0 || [llength [sta::net_load_pins $net]] == 0} {
            continue
        }
        incr loaded
        if {[$net wire_capacitance $scene max] <= 0.0} {
            lappend bare [$db_net getName]
        }
    }
    foreach name [lrange $bare 0 19] {
        puts "spef: $corner, net $name has loads and no parasitics"
    }
    if {$loaded == 0 || [llength $bare] > 0} {
        puts "spef: FAIL, [llength $bare] of $loaded loaded nets have no parasitics from $file_name at $corner"
        exit 1
    }
    puts "spef: $corner, all $loaded loaded nets annotated from $file_name"
}
