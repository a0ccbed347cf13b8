source flow/common.tcl
source flow/settings_route.tcl
# A1's routed ECO database comes in as FLOW_FINAL_INPUT=eco
set final_input [expr {[info exists ::env(FLOW_FINAL_INPUT)] ? $::env(FLOW_FINAL_INPUT) : "eco_cells"}]
read_design $flow_dir/$final_input.odb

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

# NET NAMES
# Verilog has one name space for nets and instances, and each tie cell added in repair shares its name with
# its net (a netlist that Yosys cannot read). Such nets are renamed; the layout is unchanged.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "$renamed nets renamed"

# The DEF feeds the GDS stream, and the netlist the scan shift simulation and the hand-off views
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

write_stage final
