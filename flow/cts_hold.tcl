source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/cts_repair.odb {SS FF}
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# The kit's hold buffers are barred with every xp cell in the flow's dont-use list. Freed here, a
# scan path between leaves takes one long delay cell instead of a string of BUFx2.
unset_dont_use [get_lib_cells */HB*]

# Hold is repaired with both corners loaded, so that a hold buffer is refused where it breaks setup at SS.
# Repaired at FF alone, under late data delays scaled by 1.95 to stand for SS, it left -116.5 ps of setup:
# the delay cells are 2.2 times slower at SS than at FF, and the clock skew at SS was not scaled.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
detailed_placement
check_placement -verbose

global_connect
check_supply_pins

write_stage cts_hold
