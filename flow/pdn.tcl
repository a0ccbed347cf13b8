source flow/common.tcl
read_design $flow_dir/taps.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins. Their pitch and the M5 and M6 pitches come from the
# 2% drop budget at SS with the macros at their stated power.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The V6 arrays that pdngen draws by default stand 34 nm apart, and the rule deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# The macros' M4 rails are picked up by the core M5 straps that pass over them. The halo keeps the
# followpins clear of the pin edges.
set macro_cells {}
foreach macro [find_macros] {
    set name [[$macro getMaster] getName]
    if {$name ni $macro_cells} { lappend macro_cells $name }
}
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $flow_dir/reports/pdn_$net.rpt]} {
        error "$net grid is not connected"
    }
}

write_stage pdn
