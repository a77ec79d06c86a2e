source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]

set step $::env(FLOW_ECO_STEP)
if {$step ni {repair route reroute}} {
  error "eco: FLOW_ECO_STEP is $step, not repair, route or reroute"
}

read_db [file join $build_dir [dict get {repair 8_route.odb route 9_eco_placed.odb reroute 9_eco_placed.odb} $step]]
set_dont_use $dont_use_cells
source [file join $platform_dir setRC.tcl]
# the router keeps clock nets on their own layers only when it knows them as clocks, and the SDC is read
# after global route (run5's log: Found 0 clock nets)
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

if {$step eq "repair"} {
  # the routed block's own parasitics
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set spef [file join $build_dir 9_eco_before.spef]
  write_spef $spef

  # The router's incremental mode starts from the guides that the detailed route followed, which the database
  # keeps, and collects every net that the repair changes. A fresh global route of the routed block is not made:
  # its routes of tracker nets reached only some of their pins (run6, RSZ-0074).
  global_route -start_incremental

  # repaired nets get placement estimates, every other net keeps its extracted parasitics
  read_timing [list read_extracted $spef]
  estimate_parasitics -placement
  read_timing [list read_extracted $spef]
  set timing [file join $report_dir 9_eco_timing.rpt]
  report_timing_summary "routed, before the ECO" $timing w

  set block [ord::get_db_block]
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # repair_timing switches the parasitics source to detailed routing whenever the block is routed, and under that
  # source the resizer builds a net's tree from its global route; the routes loaded from guides miss pins of
  # tracker nets (run6: RSZ-0074, "found route to 1 pins, expected 9" on u_tracker/net28128). Here the changed
  # nets stay on placement estimates (Steiner trees), while every other net keeps its extracted parasitics.
  proc eco_repair_timing {args} {
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} {return 0}
    set failed [catch {repair_timing {*}$args} message options]
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
    return -options $options $message
  }

  # Setup first by threshold-voltage swaps alone: an SLVT cell has the LVT cell's footprint and pins, so these
  # cells keep their places and wires. Whatever is left, with slew and hold, is repaired by any move.
  eco_repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -skip_last_gasp -verbose
  report_timing_summary "routed, after threshold-voltage swaps" $timing a
  repair_design -slew_margin 10 -cap_margin 10

  # No buffer is removed: removal merges the global routes of the buffer's two nets, and routes loaded from guides
  # need not end at the buffer's pins (GRT-0703, "No segment was found in the routing that connects to the pin
  # position", in this repair on run7's routed block and on release 1.1.1's, runs/release111.rst).
  eco_repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -skip_buffer_removal -verbose

  # only new and resized cells move in legalization; a cell swapped to the other threshold voltage stays
  proc footprint {master} {
    return [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
  }
  # Added and resized cells are kept one site clear of their neighbours: in run4's ECO route a pin of an untouched
  # cell beside the new cells had no access point left (DRT-1231), and a free site between them leaves the
  # neighbour's pin shapes as they were when its wires were drawn.
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $routed $name]} {
      lassign [dict get $routed $name] location master
      if {$location eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
      }
    }
    lappend changed $inst
  }
  puts "eco: [llength $changed] added or resized cells padded by one site on each side for legalization"
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the wires of every net on an added, moved or resized cell are taken up, and only those nets are routed again;
  # a swap to the other threshold voltage keeps the footprint and needs no new wires
  set touched 0
  set rerouted 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      lassign [dict get $routed $name] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
      if {$location eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
        incr swapped
        continue
      }
    }
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "eco: $swapped cells swapped to the other threshold voltage in place; $touched cells added, resized or moved; wires of $rerouted nets taken up"
  # The usage that the loaded guides stand for is wider than the wires drawn, so the router reports overflow
  # where the detailed route has none (run6: GRT-0116 in this call); the changed nets are routed all the same,
  # and the detailed router, which sees the real wires, settles them.
  global_route -end_incremental -allow_congestion -congestion_report_file [file join $report_dir 9_eco_congestion.rpt]
  global_connect
  write_db [file join $build_dir 9_eco_placed.odb]
  exit
}

set timing [file join $report_dir 9_eco_timing.rpt]
set block [ord::get_db_block]
set summary [file join $report_dir 9_eco.txt]
set drc [file join $report_dir 9_eco_drc.rpt]

# First only the nets that lost their wires are routed. The router can find no access point for an untouched pin
# beside the new cells while the old wires stand (DRT-1231 on run4): that pin's net loses its wires too, and the
# make rule runs this step again, a few times, before it falls back to the reroute step.
if {$step eq "route"} {
  set unreachable [file join $build_dir 9_eco_unreachable.txt]
  set taken 0
  if {[file exists $unreachable]} {
    foreach name [split [string trim [exec cat $unreachable]] \n] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of $unreachable is not in the design"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
  }
  puts "eco: wires of $taken nets with unreachable pins taken up as well"
  if {[catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]} {
    puts "eco: routing the changed nets alone failed: $message"
    if {[regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set channel [open $unreachable a]
          puts $channel [[$iterm getNet] getName]
          close $channel
          puts "eco: net [[$iterm getNet] getName] of $pin_name listed for the next round"
          exit 4
        }
      }
    }
    exit 3
  }
  set channel [open $summary w]
  puts $channel "changed nets routed alone, with $taken nets whose pins were unreachable"
  close $channel
}

# Every wire is taken up, the clock's too, and routed again on the global routes of the repair step. With the clock
# nets' wires kept, the router left pins of 156 clock nets unjoined to them after its first iteration (run6's release
# chain: "pin not visited", 267,876 violations), and stopped on "checkConnectivity break, net clk".
# The clock is routed again from the same global routes, and the extraction after this step times it as routed.
if {$step eq "reroute"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets taken up, clock nets included"
  detailed_route -output_drc $drc -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
  set channel [open $summary w]
  puts $channel "every net routed again, clock nets included, $cleared nets"
  close $channel
}

set violations [drt::detailed_route_num_drvs]
set channel [open $summary a]
puts $channel "router violations $violations"
close $channel
if {$violations} {
  error "eco: the router leaves $violations violations, see $drc"
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
check_placement -verbose -report_file_name [file join $report_dir 9_check_placement.rpt]
check_supply_pins

write_db [file join $build_dir 9_eco.odb]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 9_eco.spef]
read_timing [list read_extracted [file join $build_dir 9_eco.spef]]
report_timing_summary "after the ECO, extracted" $timing a
file delete [file join $report_dir 9_clock.rpt]
report_clock_tree [file join $report_dir 9_clock.rpt]
puts [exec cat $summary]
puts [exec grep -E {^(==|ss|ff|standard)} $timing]
