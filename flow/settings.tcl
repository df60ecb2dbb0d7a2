# Flow settings

# Design
set design rans_decoder
set constraints_dir $::env(CONSTRAINTS_DIR)
set func_sdc $constraints_dir/func.sdc

# Kit files
set platform $::env(PLATFORM_DIR)
set vt_flavours {LVT RVT SLVT}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set cdf_macro fakeram7_64x256
set stream_macro fakeram_256x128
set macro_lefs [list $platform/lef/$cdf_macro.lef $platform/lef/$stream_macro.lef]
set macro_libs [list $platform/lib/NLDM/$cdf_macro.lib $platform/lib/NLDM/$stream_macro.lib]

# SRAM views of one corner in a session of several. From release 1.5 on (SRAM_DERATES = kit),
# such a session reads copies scaled to the corner (scripts/sram_views.py, in SRAM_VIEWS_DIR),
# and marks it, so that the constraints keep 10% on top; a session of one corner reads the kit's
# views, and the constraints give that corner's derates.
proc sram_views {corner session_corners} {
    if {[info exists ::env(SRAM_DERATES)] && $::env(SRAM_DERATES) eq "kit" && $session_corners > 1} {
        set ::sram_scaled_views 1
        set folder $::env(SRAM_VIEWS_DIR)/[string toupper $corner]
        return [list $folder/$::cdf_macro.lib $folder/$::stream_macro.lib]
    }
    return $::macro_libs
}

# Liberty files of one corner (SS or FF) for every flavour
proc corner_libs {corner} {
    set files {}
    foreach vt $::vt_flavours {
        set dir $::platform/lib/NLDM
        lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Cells kept out of synthesis and repair. Fractional drive strengths crowd the pin tracks, and
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin. Scan flops come only from the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Synthesis
set lanes $::env(LANES)

# Floorplan
set utilization 0.62
set aspect_ratio 2.0
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Macro placement
set macro_halo 2.0
set hub_channel 18.0

# Pin placement
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_offset 3.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.16 pitch 10.8 offset 1.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.35}

# Scan
set core_chains 19
set ring_chain 19
set asynchronous_ports {rst_n ring_rst_n}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_L
set gate_enable_ports {}
set gate_enable_port_buffer BUFx6f_ASAP7_75t_SL

# Port budgets' registers kept from the tree stage on, and the hold buffer trim after the
# router's repair (release 2.0 on)
set keep_port_reference 0
set port_reference_bound 10.0
set trim_hold_buffers 0
set hold_trim_setup 30

# Speed grade: its own settings, read last
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_DIR)/grade_$::env(FLOW_GRADE).tcl
}

# Compact outline (release 2.0), after the grade's
if {[info exists ::env(FLOW_COMPACT)]} {
    source $::env(FLOW_DIR)/compact.tcl
}
