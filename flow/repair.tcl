source flow/common.tcl
read_design $flow_dir/scan_stitch.odb
read_constraints func
advance_clock_gates

# Both modes hold scan_en and test_mode constant, and the resizer neither buffers a constant net
# nor puts a port buffer on it. Repair sees them free, so the scan enable tree is built here.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Port buffers keep the outside load off the core logic and give every switching port a driver
buffer_ports -inputs -outputs
repair_design

repair_timing -setup -setup_margin $setup_margin

global_connect
check_supply_pins

write_stage repair
