# SLVT share

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(STAGE_IN)

# Count the standard cells by flavour; taps, caps, fill and macros are left out
set counts [dict create L 0 R 0 SL 0]
set total 0
set unknown 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    } else {
        incr unknown
        if {$unknown <= 5} {
            puts "vt share: [$inst getName] ([$master getName]) has no flavour suffix"
        }
    }
}

# An empty or foreign cell list gives no share at all
if {$total == 0 || $unknown > 0} {
    puts "vt share: FAIL, $total cells of a known flavour, $unknown of none"
    exit 1
}

# Report against the leakage budget
set limit 28.0
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt share: LVT %d, RVT %d, SLVT %d of %d cells" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total]
puts [format "vt share: SLVT %.1f%% (limit %.0f%%)" $share $limit]
if {$share > $limit} {
    puts "vt share: FAIL"
    exit 1
}
puts "vt share: PASS"
