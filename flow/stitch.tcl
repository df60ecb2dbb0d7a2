# Scan stitching by location

set block [ord::get_db_block]

# Gather the scan flops of each domain with their places
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[$property getValue] eq "clk"} {
        lappend core_flops [list $inst $x $y]
    } else {
        lappend ring_flops [list $inst $x $y]
    }
}

# Remove a net that nothing reads, with the cells that only drove it (the constant that
# held a scan output low, and its buffer)
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                return
            }
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        set next "NULL"
        if {$driver ne ""} {
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} {
                    set next [$term getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Link one chain from its scan input port to its scan output port in the order given.
# Each flop's QN net also carries the next flop's scan input, and the last flop's QN net
# takes over the scan output port.
proc stitch_chain {chain flops} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $net
        }
    }
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dead_drivers $old_net
    puts [format "stitch: chain %d has %d flops" $chain [llength $flops]]
}

# Chains 0 to 18 take horizontal bands of the core domain from south to north, each run
# from the west edge to the east edge
set core_flops [lsort -real -index 2 $core_flops]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    stitch_chain $chain [lsort -real -index 1 $band]
}

# Chain 19 takes the ring domain, west to east
stitch_chain $ring_chain [lsort -real -index 1 $ring_flops]
