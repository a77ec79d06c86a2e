source [file join [file dirname [file normalize [info script]]] load.tcl]

read_db [file join $build_dir 5_place.odb]
read_constraints [file join $project_root constraints func.sdc]
source [file join $platform_dir setRC.tcl]

# functional-mode timing as sign-off reads it, with ideal clocks and placement parasitics
estimate_parasitics -placement
set timing [file join $report_dir 5_func_timing.rpt]
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -scenes ss -group_path_count 50 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay min -scenes ff -group_path_count 10 -format end >> $timing

# layout picture of the placed block
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.25 [file join $build_dir 5_place.png]

# congestion from a global route on M2 to M7
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -allow_congestion -congestion_report_file [file join $report_dir 5_congestion.rpt] -verbose
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -resolution 0.25 [file join $build_dir 5_place_congestion.png]
