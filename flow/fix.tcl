# Electrical fixes on the routed block, after the swap stage: each net over the slew limit at SS on the extracted
# parasitics gets a stronger driver of the same function, the resized cells alone are legalized, and only their nets
# are routed again, in this one session (global route from the kept guides, then the detailed router over the wires
# left in place). The release run left three pins of one tracker net over the limit, under an OR4x1 whose wire runs
# about 100 um (runs/run9.rst).
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]

read_db [file join $build_dir 9_swap.odb]
set_dont_use $dont_use_cells
source [file join $platform_dir setRC.tcl]
set spef [file join $build_dir 9_eco.spef]
read_timing [list read_extracted $spef]
set timing [file join $report_dir 9_fix_timing.rpt]
report_timing_summary "routed, after the swaps" $timing w

# the sign-off slew limit at SS, less a margin for the new wires
set slew_limit 320.0
set slew_target 300.0

set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes ss -violators -digits 1
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[lindex $line end] eq "(VIOLATED)"} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
# the worst slew on the loads of a net over both corners (SS gives it), in ps
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# stronger cells of the same function and threshold voltage, by name (OR4x1 -> OR4x2), that repair may use
proc stronger_cells {master} {
  global dont_use_cells
  if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_(SL|L)$} $master -> base drive suffix flavor]} {
    return {}
  }
  set own [[ord::get_db] findMaster $master]
  set own_area [expr {[$own getWidth] * [$own getHeight]}]
  set choices {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_${flavor}\$" $name]} continue
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$barred || $area <= $own_area} continue
      lappend choices [list $area $name]
    }
  }
  return [lmap choice [lsort -integer -index 0 $choices] {lindex $choice 1}]
}

# the global router takes up the changes from here on, from the guides that the detailed route followed
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set resized {}
set violators [slew_violators]
puts "fix: [llength $violators] pins over the slew limit at SS: [join $violators {, }]"
foreach name $violators {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "fix: net [get_full_name $net] of $name has [llength $driver] drivers"
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {[dict exists $resized [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set flavor [lindex [split $master _] end]
  set before [worst_load_slew $net]
  set chosen ""
  foreach cell_name [stronger_cells $master] {
    $inst swapMaster [[ord::get_db] findMaster $cell_name]
    if {[worst_load_slew $net] <= $slew_target} {
      set chosen $cell_name
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "fix: [$inst getName] ($master) has no stronger cell that brings [get_full_name $net] to $slew_target ps"
    continue
  }
  dict set resized [$inst getName] 1
  puts [format "fix: %s %s -> %s, worst load slew %.1f -> %.1f ps" [$inst getName] $master $chosen $before [worst_load_slew $net]]
}
if {![dict size $resized]} {
  puts "fix: no driver resized; the database goes on as it is"
  write_db [file join $build_dir 9_fix.odb]
  exit
}

# only the resized cells move in legalization, one site clear of their neighbours (see flow/eco.tcl)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $resized [$inst getName]]} {
    dpl::set_padding_inst $inst 1 1
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net of a moved or resized cell loses its wires, and only those nets are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $routed $name] location master
  if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  if {![dict exists $resized $name]} {
    error "fix: $name moved, but only resized cells may move"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set nets [$net getName] 1
  }
}
puts "fix: wires of [dict size $nets] nets taken up: [join [dict keys $nets] {, }]"
global_route -end_incremental -allow_congestion -congestion_report_file [file join $report_dir 9_fix_congestion.rpt]
# The router can find no access point for a pin of an untouched net while that net's wires stand (DRT-1231, seen on
# a micro-cache flop's scan enable in run9): that net loses its wires too, and the router runs again, a few times.
set start [clock seconds]
set drc [file join $report_dir 9_fix_drc.rpt]
set stage_log [file join $build_dir logs 9_fix.log]
set taken {}
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]} break
  # the error itself says only DRT-1231; the pin is named in the stage's log (flow_run writes it there)
  set pin_name ""
  if {[file readable $stage_log]} {
    set channel [open $stage_log]
    foreach line [split [read $channel] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $channel
  }
  if {$round >= 6 || $pin_name eq "" || [dict exists $taken $pin_name]} {
    error "fix: detailed route failed in round $round ($message), pin '$pin_name' (log $stage_log)"
  }
  dict set taken $pin_name 1
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "fix: detailed route failed on $pin_name, whose cell is not in the design"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "fix: round $round, no access point for $pin_name; wires of [$net getName] taken up as well"
}
set violations [drt::detailed_route_num_drvs]
puts "fix: detailed route [expr {[clock seconds] - $start}] s in $round rounds, router violations $violations"
if {$violations} {
  error "fix: the router leaves $violations violations, see $drc"
}
if {![design_is_routed]} {
  error "fix: some nets are not routed"
}
check_placement -verbose -report_file_name [file join $report_dir 9_fix_check_placement.rpt]
check_supply_pins
write_db [file join $build_dir 9_fix.odb]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 9_fix.spef]
read_timing [list read_extracted [file join $build_dir 9_fix.spef]]
report_timing_summary "after the fixes, extracted" $timing a
set left [slew_violators]
puts "fix: pins over the slew limit at SS after the fixes: [llength $left] ([join [lrange $left 0 4] {, }])"
puts [exec grep -E {^(==|ss|ff|standard)} $timing]
