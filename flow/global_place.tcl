source flow/common.tcl
read_design $flow_dir/scan_swap.odb
read_constraints func
advance_clock_gates

set place_density 0.55
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

write_stage global_place
