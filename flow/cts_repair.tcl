source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/scan_enable.odb

# The constraints are read with the tree built, so the port delays count from its mean arrival
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# The gate copies put each enable net over a wider area, so slew and wire length come first
repair_design -slew_margin $slew_margin

# Setup is repaired at SS alone. With FF loaded as well, each move took over twenty times as long.
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

write_stage cts_repair
