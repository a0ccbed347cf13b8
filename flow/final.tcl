source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/route.odb

# FILL
# Rows take the implant of the cells beside them, so the fill of every threshold flavour is offered
set fillers {}
foreach vt {L R SL} {
    foreach cell $fill_cells {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

# The DEF feeds the GDS stream, and the netlist the scan shift simulation and the hand-off views
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

write_stage final
