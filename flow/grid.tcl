# Power grid

source $::env(FLOW_DIR)/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 rails doubled on M2, M5 to M7 straps over stacked vias, and an M8 and M9
# mesh whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins

# Double the rails on M2. A lone V1 of a stack to M5 has no M2 end-cap, and signal V1s beside
# it break the corner spacing rule V1.S.3, which the router's rules do not hold.
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set strap_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than the generator does, or the cuts break the
# via spacing rules of those layers
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: M5 straps across each macro tie its M4 supply pins to the core grid. Stop the
# core straps closer to the macro than the rows, so the last rail by each macro still meets them.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $cdf_macro $stream_macro] \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width [dict get $macro_strap_m5 width] \
    -spacing [dict get $macro_strap_m5 spacing] -pitch [dict get $macro_strap_m5 pitch] \
    -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $::env(STAGE_OUT)
