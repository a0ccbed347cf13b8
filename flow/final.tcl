source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/route.odb

# The DEF feeds the GDS stream, and the netlist the scan shift simulation and the hand-off views
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

write_stage final
