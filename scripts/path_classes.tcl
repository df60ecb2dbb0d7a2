# Setup slack by path class

source $::env(FLOW_DIR)/open.tcl

# Read the extracted parasitics, or estimate them on a placed block
set corner ss
if {[info exists ::env(REPORT_CORNER)]} {
    set corner $::env(REPORT_CORNER)
}
source [file join [file dirname [info script]] report_parasitics.tcl]
read_report_parasitics classes [list $corner]
if {[info exists ::clock_tree_built]} {
    read_sdc $layout_sdc
}
set stage place
if {[info exists ::env(REPORT_STAGE)]} {
    set stage $::env(REPORT_STAGE)
}

# Classes in order of test: the first rule that matches a path names its class. A rule gives
# the class, where it looks (start or end) and a pattern of the full pin or port name.
set rules {
    stall        start {u_refill_window.stall_window*}
    stall        start {u_param_queue.stall_param*}
    stall        start {u_latent_packer.stall_output*}
    port_in      start {port:*}
    port_out     end   {port:*}
    p1_read      start {*u_cdf_ram*/rd_out*}
    stream_read  start {*/rd_out*}
    p0_address   end   {*u_cdf_ram*/addr_in*}
    write_enable end   {*u_cdf_ram*/we_in*}
    write_enable end   {*u_cdf_ram*/ce_in*}
    write_data   end   {*u_cdf_ram*/wd_in*}
    stream_ram   end   {*u_macro/*}
    p0_half      end   {*u_lane.p1_*}
    p2_compare   end   {*u_lane.p3_*}
    p3_recode    end   {*u_lane.p4_*}
    p4_multiply  end   {*u_lane.p5_*}
    p5_sum       end   {*u_lane.p6_*}
    p8_select    end   {*u_lane.p9_*}
    p9_state     end   {*u_lane.p0_*}
    p7_prefix    end   {u_refill_window.*}
    lane_other   end   {*u_lane.*}
    hub_other    end   {*}
}

# Count the paths below a slack, by default those that fail
set near_limit 0.0
if {[info exists ::env(NEAR_PS)]} {
    set near_limit $::env(NEAR_PS)
}

# Worst path to every endpoint
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst [dict create]
set count [dict create]
set near [dict create]
foreach path $paths {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    if {[get_property $end_pin lib_pin_name] eq "SI"} {
        continue
    }
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]
    if {[$end_pin is_top_level_port]} {
        set end_name "port:$end_name"
    }
    if {[$start_pin is_top_level_port]} {
        set start_name "port:$start_name"
    }
    set class ""
    foreach {name side pattern} $rules {
        set subject [expr {$side eq "start" ? $start_name : $end_name}]
        if {[string match $pattern $subject]} {
            set class $name
            break
        }
    }
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    dict incr count $class
    if {$slack < $near_limit} {
        dict incr near $class
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $arrival $start_name $end_name]
    }
}

# Report each class, worst first
set report [open $::env(REPORT_DIR)/path_classes_${stage}_$corner.txt w]
set header [format "%-13s %9s %9s %8s %8s  %s" class slack arrival paths "<$near_limit" "worst path"]
puts $header
puts $report $header
set order [lsort -real -index 1 [lmap {class value} $worst {list $class [lindex $value 0]}]]
foreach item $order {
    set class [lindex $item 0]
    lassign [dict get $worst $class] slack arrival start end
    set near_count [expr {[dict exists $near $class] ? [dict get $near $class] : 0}]
    set line [format "%-13s %9.1f %9.1f %8d %8d  %s -> %s" $class $slack $arrival \
        [dict get $count $class] $near_count $start $end]
    puts $line
    puts $report $line
}
close $report
