# Timing record of the hand-off constraints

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
