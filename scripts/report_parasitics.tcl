# Parasitics of the project's reports

# Read the extracted parasitics at each corner given. A routed block must have them, because
# estimates from the placement would time wires that it does not have.
proc read_report_parasitics {label corners} {
    set block [ord::get_db_block]
    if {[info exists ::env(SPEF)]} {
        foreach corner $corners {
            read_spef -corner $corner $::env(SPEF)
        }
        return
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            puts "$label: FAIL, [$block getName] is routed and no SPEF was given"
            exit 1
        }
    }
    estimate_parasitics -placement
}
