source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/port_hold.odb

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
check_antennas -report_file $flow_dir/reports/antennas.rpt

write_stage route
