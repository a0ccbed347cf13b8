source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/cts_hold.odb
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL ROUTE
# M2 and M3 carry most pin access, so they keep more of their tracks free for the detailed router.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
set_global_routing_layer_adjustment M2 $grt_adjustment_m2
set_global_routing_layer_adjustment M3 $grt_adjustment_m3
pin_access
global_route -congestion_report_file $flow_dir/reports/grt_congestion.rpt -congestion_iterations 30 -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/grt_congestion_repair_design.rpt

# Setup at SS on the routed estimate. Hold was repaired at FF after the tree and is not seen here, so the
# repair may not take buffers out.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/grt_congestion_repair_timing.rpt
check_placement -verbose

global_connect
check_supply_pins

write_stage grt
