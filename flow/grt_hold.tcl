source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/grt.odb {SS FF}
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells */HB*]

# HOLD ON THE ROUTED ESTIMATE
# The clock nets' global routes move the leaves' arrivals against the placement estimate that the hold
# repair after the tree saw (signoff-1: a leaf 103 ps behind its neighbour at FF after routing, which left
# 55 scan paths up to -51 ps). Hold is repaired again on the global routes, with SS loaded as well so
# that no buffer breaks setup.
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/grt_congestion_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

global_connect
check_supply_pins

write_stage grt_hold
