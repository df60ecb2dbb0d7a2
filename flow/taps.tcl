# Well taps and macro keep-outs

source $::env(FLOW_DIR)/open.tcl

# Cut the rows around each macro by its halo, then tap and cap every row left
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $::env(STAGE_OUT)
