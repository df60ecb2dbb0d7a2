# Kept port reference

# Return how far, in ps, the kept register of a clock arrives after the registers' mean at each
# corner of the session. The sign-off counts from the register nearest that mean.
proc port_reference_offsets {clock} {
    set offsets {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        dict for {pin time} $pins {
            if {[get_full_name $pin] eq $::port_reference_pin($clock)} {
                dict set offsets $corner [expr {$time - $mean}]
            }
        }
    }
    if {[dict size $offsets] == 0} {
        error "port reference: $::port_reference_pin($clock) is no register of $clock"
    }
    return $offsets
}

# Widen the hold and setup margins by the kept register's offset from the mean, so that the
# ports meet them from the sign-off's register too, and stop where the offset grows past the bound
proc port_reference_allowances {stage} {
    set offsets [port_reference_offsets clk]
    set late [tcl::mathfunc::max 0.0 {*}[dict values $offsets]]
    set early [tcl::mathfunc::max 0.0 {*}[lmap offset [dict values $offsets] {expr {-$offset}}]]
    dict for {corner offset} $offsets {
        puts [format "%s: port budgets' register %s, %+.1f ps from the mean at %s" \
            $stage $::port_reference_pin(clk) $offset $corner]
    }
    if {max($late, $early) > $::port_reference_bound} {
        error [format "%s: the kept register lies more than %.0f ps from the mean" $stage $::port_reference_bound]
    }
    list $late $early
}
