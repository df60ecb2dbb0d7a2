# Setup and hold slack of each class of path through the SRAM pins, at one corner
#
# Classes: address, enables, write data (paths that end at the SRAM inputs), read data (paths
# through the SRAM outputs), each for the CDF SRAMs and the stream buffers, and the enables of
# the SRAM clock gates where the release has them, and the stall's paths to the SRAM address,
# enables and clock gates. One corner a session (REPORT_CORNER), with
# the sign-off's parasitics in SPEF. Writes REPORT_DIR/sram_paths_LABEL_CORNER.tsv, LABEL from
# SRAM_PATHS_LABEL (default: the stage).

source $::env(FLOW_DIR)/open.tcl
source [file join [file dirname [info script]] report_parasitics.tcl]
set corner $::env(REPORT_CORNER)
read_report_parasitics sram-paths [list $corner]
if {![info exists ::clock_tree_built]} {
    puts "sram-paths: FAIL, the layout has no clock tree"
    exit 1
}
read_sdc $layout_sdc
set label final
if {[info exists ::env(SRAM_PATHS_LABEL)]} {
    set label $::env(SRAM_PATHS_LABEL)
}

set cdf [get_cells -hier -filter "ref_name == fakeram7_64x256"]
set stream [get_cells -hier -filter "ref_name == fakeram_256x128"]
if {[llength $cdf] != 8 || [llength $stream] != 2} {
    puts "sram-paths: FAIL, [llength $cdf] CDF SRAMs and [llength $stream] stream buffers, not 8 and 2"
    exit 1
}
proc sram_pins {cells patterns} {
    set pins {}
    foreach cell $cells {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet [get_full_name $cell]/$pattern] {
                lappend pins $pin
            }
        }
    }
    return $pins
}
set gates [get_pins -quiet -hier *u_clock_gate.u_cell/ENA]

# class, how the pins are used (to or through), pins
set classes [list \
    cdf_address    to      [sram_pins $cdf addr_in*] \
    cdf_enable     to      [sram_pins $cdf {we_in ce_in}] \
    cdf_write_data to      [sram_pins $cdf wd_in*] \
    cdf_read_data  through [sram_pins $cdf rd_out*] \
    stream_address to      [sram_pins $stream addr_in*] \
    stream_enable  to      [sram_pins $stream {we_in ce_in}] \
    stream_write_data to   [sram_pins $stream wd_in*] \
    stream_read_data through [sram_pins $stream rd_out*] \
    gate_enable    to      $gates \
    stall          stall   [concat [sram_pins [concat $cdf $stream] {addr_in* we_in ce_in}] $gates]]

# The stall registers, whose paths to the SRAM inputs and clock gates cross the block
set stall_registers [get_cells -quiet {u_refill_window.stall_window* u_param_queue.stall_param* u_latent_packer.stall_output*}]
if {[llength $stall_registers] == 0} {
    puts "sram-paths: FAIL, no stall register found"
    exit 1
}

set out [open $::env(REPORT_DIR)/sram_paths_${label}_$corner.tsv w]
puts $out "class\tpins\tsetup_ps\thold_ps\tworst_setup_path\tworst_hold_path"
foreach {class how pins} $classes {
    if {[llength $pins] == 0} {
        if {$class eq "gate_enable"} {
            puts $out "$class\t0\t-\t-\t-\t-"
            puts "sram-paths $corner: $class has no pins in this release"
            continue
        }
        puts "sram-paths: FAIL, no pins for $class"
        exit 1
    }
    set result [list $class [llength $pins]]
    set worst {}
    foreach delay {max min} {
        if {$how eq "stall"} {
            set paths [find_timing_paths -path_delay $delay -from $stall_registers -to $pins \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
            set paths [find_timing_paths -path_delay $delay -$how $pins -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        set slack ""
        set where "-"
        foreach path $paths {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
                set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            }
        }
        if {$slack eq ""} {
            puts "sram-paths: FAIL, no $delay path for $class"
            exit 1
        }
        lappend result [format %.1f $slack]
        lappend worst $where
    }
    set line [join [concat $result $worst] "\t"]
    puts $out $line
    puts "sram-paths $corner: $line"
}
close $out
