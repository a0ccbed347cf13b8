source flow/common.tcl
read_design $flow_dir/floorplan.odb

set tap TAPCELL_ASAP7_75t_$primary_vt
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_stage taps
