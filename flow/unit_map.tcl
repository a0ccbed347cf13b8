source flow/common.tcl
read_design $flow_dir/$::env(FLOW_STAGE).odb

# UNIT MAP
# Cells coloured by unit: green fetch, yellow staging, cyan parser, magenta descriptor cache, red heads and
# select, dark green CSR and bridge, purple port stations, blue event table and wait pool. Macros, the
# supply straps on M5 and M7 and the pins on M4 and M5 are drawn over them; signal wires are not.
set groups {
    0 {u_fetch*}
    1 {u_staging*}
    2 {u_parser*}
    3 {u_desc*}
    4 {u_heads* u_select*}
    5 {u_csr* u_bridge* u_core_rst* u_apb_rst*}
    6 {u_dispatch* g_station*}
    7 {u_events* u_pool*}
}
foreach {group patterns} $groups {
    foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
    }
}
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1600 $flow_dir/reports/unit_map.png
