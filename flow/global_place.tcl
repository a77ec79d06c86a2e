source [file join [file dirname [file normalize [info script]]] load.tcl]

read_db [file join $build_dir 4_scan.odb]
set_dont_use $dont_use_cells
read_constraints [file join $project_root constraints flow.sdc]
source [file join $platform_dir setRC.tcl]
check_constraints [file join $report_dir 5_1_check_setup.txt]

# synthesis buffers go, and every port gets a buffer of its own
remove_buffers
buffer_ports

# routability-driven, and timing-driven unless the run asks otherwise; the resizer's changes in the
# timing-driven iterations are dropped, since repair follows
set placement_options {-routability_driven -density 0.60}
if {![info exists ::env(FLOW_TIMING_DRIVEN)] || $::env(FLOW_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$placement_options
detailed_placement
global_connect

# legal cells, fixed macros inside the core and whole supplies, or the stage stops
check_macros
check_placement -verbose -report_file_name [file join $report_dir 5_1_check_placement.rpt]
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $report_dir 5_1_power_grid_$net.rpt]
}

write_db [file join $build_dir 5_1_global_place.odb]
