source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/cts_repair.odb FF
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# The kit's hold buffers are barred with every xp cell in the flow's dont-use list. Freed here, a
# scan path between leaves takes one long delay cell instead of a string of BUFx2.
unset_dont_use [get_lib_cells */HB*]

# Hold at FF alone, since with SS loaded as well it ran four times slower. The repair refuses a buffer
# that breaks setup, but it would judge setup at FF. Late data delays are therefore scaled to SS here
# (data path SS over FF, times the 5% OCV), so that no hold buffer lands on a path that SS cannot afford.
set_timing_derate -late -data -cell_delay $hold_setup_guard_derate
set_timing_derate -late -data -net_delay $hold_setup_guard_derate
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
detailed_placement
check_placement -verbose

global_connect
check_supply_pins

write_stage cts_hold
