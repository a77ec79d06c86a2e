source [file join [file dirname [file normalize [info script]]] load.tcl]

read_db [file join $build_dir 5_1_global_place.odb]
set_dont_use $dont_use_cells
read_constraints [file join $project_root constraints flow.sdc]
source [file join $platform_dir setRC.tcl]

# electrical repair, then setup repair against both corners
estimate_parasitics -placement
report_worst_slack -max > [file join $report_dir 5_1_global_place_timing.rpt]
report_tns -max >> [file join $report_dir 5_1_global_place_timing.rpt]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# gate cloning in timing repair leaves slew violations behind, so electrical repair runs once more
repair_design
detailed_placement
global_connect

# legal placement and whole supplies stop the stage otherwise
check_macros
check_placement -verbose -report_file_name [file join $report_dir 5_check_placement.rpt]
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $report_dir 5_power_grid_$net.rpt]
}

write_db [file join $build_dir 5_place.odb]

# timing at the slow and fast corners, with ideal clocks
estimate_parasitics -placement
set timing [file join $report_dir 5_timing.rpt]
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing

# cell count and the SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set report [open $timing a]
puts $report [format "standard cells %d (taps aside), SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec head -12 $timing]
