# Functional mode constraints

# Units are the library's: ps and fF

# Core clock, 689.65 ps. A faster grade gives its own period in CLK_PERIOD_PS.
set clk_period 689.65
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view. Releases 1.0 to 1.4 give them twice the derate of the
# cells at every corner: their delays 10% either way, and their setup and hold times 10% longer.
# From release 1.5 on (SRAM_DERATES = kit), each corner takes the derates that the block plan
# (Timing plan, Corners and derates) scales from the kit's own flops and buffers, none weaker
# than 10%. The table is the output of scripts/sram_scaling.py, held to it by make
# check-sram-derates: late and early delay, setup (late check) and hold (early check).
set sram_kit_derates {
    SS {1.70 0.90 1.70 1.70}
    TT {1.10 0.90 1.10 1.10}
    FF {1.10 0.63 1.10 1.10}
}
set sram_derate_set {1.10 0.90 1.10 1.10}
if {[info exists ::env(SRAM_DERATES)] && $::env(SRAM_DERATES) eq "kit"} {
    # The timer holds one derate for all corners of a session, so a session of one corner
    # (the sign-off's, a report's, a view's, synthesis at SS) takes that corner's row. The
    # layout flow times SS and FF in one session: it reads SRAM views scaled by these rows for
    # each corner (scripts/sram_views.py) and marks them, and then keeps 10% on top here.
    set sram_corner ""
    foreach name {SIGNOFF_CORNER SRAM_DERATE_CORNER REPORT_CORNER VIEW_CORNER} {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            set sram_corner [string toupper $::env($name)]
            break
        }
    }
    if {$sram_corner ne ""} {
        if {![dict exists $sram_kit_derates $sram_corner]} {
            error "SRAM derates: no row for corner $sram_corner"
        }
        set sram_derate_set [dict get $sram_kit_derates $sram_corner]
    } elseif {![info exists ::sram_scaled_views] || !$::sram_scaled_views} {
        error "SRAM derates: a session of several corners needs the scaled SRAM views"
    }
}
lassign $sram_derate_set sram_late sram_early sram_setup sram_hold
set_timing_derate -early -cell_delay $sram_early [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay $sram_late [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early -cell_check $sram_hold [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late -cell_check $sram_setup [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# Scan shift is off in this mode: scan_en holds every scan mux and clock gate test pin at functional data.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# A layout flow that keeps the register chosen after the clock tree's estimate names it in
# port_reference_pin, so that a stage opened before any parasitics exist counts from the same one
if {[info exists ::port_reference_pin(clk)]} {
    set core [list -clock clk -reference_pin [get_pins $::port_reference_pin(clk)]]
}
if {[info exists ::port_reference_pin(ring_clk)]} {
    set ring [list -clock ring_clk -reference_pin [get_pins $::port_reference_pin(ring_clk)]]
}

# Stream interface
set stream_in [get_ports {stream_tdata[*] stream_tvalid stream_tlast}]
set_input_delay {*}$core -max 310 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 310 [get_ports stream_tready]
set_output_delay {*}$core -min 0 [get_ports stream_tready]

# Parameter interface
set param_in [get_ports {param_data[*] param_valid}]
set_input_delay {*}$core -max 275 $param_in
set_input_delay {*}$core -min 0 $param_in
set_output_delay {*}$core -max 275 [get_ports param_ready]
set_output_delay {*}$core -min 0 [get_ports param_ready]

# Latent interface
set latent_out [get_ports {latent_data[*] latent_valid}]
set_output_delay {*}$core -max 345 $latent_out
set_output_delay {*}$core -min 0 $latent_out
set_input_delay {*}$core -max 345 [get_ports latent_ready]
set_input_delay {*}$core -min 0 [get_ports latent_ready]

# Ring interface
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 8000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 8000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports carry no data here, but the chains still load the scan inputs of the flops.
# Give them the shift mode's share of the period, chain 19 on the ring clock.
set scan_core_budget [expr {round(0.4 * $clk_period)}]
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend scan_core_in "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_core_budget [get_ports $scan_core_in]
set_input_delay {*}$core -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core -max $scan_core_budget [get_ports $scan_core_out]
set_output_delay {*}$core -min 0 [get_ports $scan_core_out]
set_input_delay {*}$ring -max 8000 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 8000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# Clock domain crossings

# Kind, address and data from the ring node are held while its request crosses a two-flop
# synchronizer, so one core period bounds their settling before the core can look at them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# A hold check between unrelated clocks has no meaning; the bound above keeps the crossing timed.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledge and status return to the ring node through its own synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# A hold check between unrelated clocks has no meaning; the bound above keeps the crossing timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets

# The timer starts no path at an input without a delay, so each reset gets one on the clock of
# the synchronizer it feeds first; the bounds below then replace the clocked check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# The cluster asserts rst_n at any time, and only reset synchronizers of both domains take it.
set_max_delay $clk_period -from [get_ports rst_n]

# rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted at any time, and only the ring reset synchronizer takes it.
set_max_delay $clk_period -from [get_ports ring_rst_n]

# ring_rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# Table commit
set cdf_rams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]

# The staging word is held stable for a cycle before and after each commit (a testbench assertion
# checks it), so the CDF SRAM write data need not hold past the capturing edge.
set_multicycle_path -hold 1 -to [get_pins -of_objects $cdf_rams -filter "name =~ wd_in*"]
