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

# Hold at FF alone. With SS loaded as well it ran four times slower; the buffers go mostly on scan
# paths between neighbours on different leaves, which have setup slack to spare, and setup at SS is
# timed again after global routing.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose

global_connect
check_supply_pins

write_stage cts_hold
