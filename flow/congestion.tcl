source flow/common.tcl
read_design $flow_dir/place.odb
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

global_route -congestion_report_file $flow_dir/reports/congestion.rpt -congestion_iterations 20 -allow_congestion -verbose

# PICTURES
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -width 3000 $flow_dir/reports/layout.png

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 3000 $flow_dir/reports/congestion.png
