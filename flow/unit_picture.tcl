source [file join [file dirname [file normalize [info script]]] load.tcl]

set database $::env(FLOW_PICTURE_DB)
read_db $database
set stage [file rootname [file tail $database]]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# one highlight colour a unit, by the first level of the instance name
set units {
  0 ports {gen_port*}
  1 crossbars {u_req_xbar* u_rsp_xbar*}
  2 banks {gen_bank*}
  3 tracker {u_tracker*}
  4 "invalidation and registers" {u_inval* u_regs* u_reg_if* u_*sync*}
  5 "bus stages" {u_bus_stage_*}
}
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {group unit patterns} $units {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      gui::highlight_inst [$inst getName] $group
      dict incr counts $unit
      break
    }
  }
}
dict for {unit count} $counts {
  puts "unit picture: $unit $count cells"
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.4 [file join $build_dir ${stage}_units.png]
