source [file join [file dirname [info script]] common.tcl]

load_stage 4_power_grid

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y
source $flow_dir/spares.tcl
global_connect

save_stage 5_taps
