# Clock tree, routing and finishing settings

# Routing layers. The clock range binds only the clock nets that reach no register or
# macro clock pin, which are the trunk and the upper levels of the tree.
set clock_layers M6-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock trunk from the corner pin to the hub
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_spacing 105.0

# Clock tree. The clock gates stay SLVT when the tree builder or repair sizes them.
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_R}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_max_slew 60

# SRAM clocks, hung on the register tree after it is built
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set cdf_clock_delay 30

# Length of a row's end beside an SRAM, past its last via stack, that the large clock buffers
# keep out of (release 1.5 on)
set rail_end_keepout 5.4

# Timing repair
set repair_design_options {}
set repair_timed_ports {}
set setup_margin 5
set hold_margin 5

# Release 1.5 repairs setup to 10 ps, since its SRAM and port paths read up to 8 ps less slack in
# the sign-off's extraction than in the flow's.
if {[info exists ::env(FLOW_SRAM_CORNERS)]} {
    set setup_margin 10
}

# Global route: share of each layer's tracks kept back from the global router
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.25}

# Detailed routing starts only with timing on the global routes within this many ps
set route_slack_floor 20
set droute_iterations 64

# Filler cells of every flavour, so each gap takes the implant of its neighbours. No decaps,
# which can break spacing to wires laid before them.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO: the router gets this many iterations for the touched nets
set eco_iterations 64
set eco_hold_margin 2

# Decaps beside the SRAMs, along the clock trunk and around the stall sources and their clock
# gates, placed after the tree. Each gap keeps some sites free for later hold buffers.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R}
set decap_sram_margin 6.0
set decap_trunk_margin 4.0
set decap_stall_margin 3.0
set decap_reserve_sites 8

# Speed grade: its own late settings, read last
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_DIR)/grade_$::env(FLOW_GRADE)_route.tcl
}
