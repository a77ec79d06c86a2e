source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]
source [file join $project_root scripts hold_check.tcl]
source [file join $project_root scripts eco_route.tcl]

set step $::env(FLOW_ECO_STEP)
if {$step ni {repair route reroute}} {
  error "eco: FLOW_ECO_STEP is $step, not repair, route or reroute"
}

read_db [file join $build_dir [dict get {repair 8_route.odb route 9_eco_placed.odb reroute 9_eco_placed.odb} $step]]
set_dont_use $dont_use_cells
read_wire_rc
# the router keeps clock nets on their own layers only when it knows them as clocks, and the SDC is read
# after global route (run5's log: Found 0 clock nets)
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The swap stage's hold floor, in ps: no endpoint may end under it at SS or FF worse than the routed block had it.
# An endpoint outside the fan-out of the ECO's cells and nets may lose up to the tolerance (see hold_judgement).
set hold_floor 5.0
set hold_tolerance 0.5
set hold_file [file join $build_dir 9_eco_hold_before.txt]
set changed_file [file join $build_dir 9_eco_changed.txt]

if {$step eq "repair"} {
  # The routed block's own parasitics, as the route stage extracted them. An extraction in this session rewrites
  # every wire and drops the router's patches (all 107,808 routed nets and 198,447 patches of 1.1's 8_route.odb),
  # so the wires that the ECO keeps would reach the detailed router with violations all over the block.
  set spef [file join $build_dir 8_route.spef]
  if {![file exists $spef]} {
    error "eco: $spef, which the route stage writes beside 8_route.odb, is missing"
  }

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
  set hold_reference [hold_reference $hold_floor $hold_tolerance]
  write_hold_reference $hold_file $hold_reference
  puts "eco: [dict size [dict get $hold_reference ss]] endpoints at SS and [dict size [dict get $hold_reference ff]] at FF\
    under the hold floor of $hold_floor ps plus $hold_tolerance ps before the ECO"
  proc hold_worse_both {reference floor} {
    set items {}
    foreach scene {ss ff} {
      set worse [hold_worsened [dict get $reference $scene] $floor $scene]
      lappend items "[dict size $worse] at [string toupper $scene] ([format_worsened $worse])"
    }
    return [join $items ", "]
  }

  set block [ord::get_db_block]
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set connected {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connected [$net getName] [connections $net]
    }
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
  # Each repair is followed by a full hold analysis at FF on the same parasitics. The swaps alone are not taken
  # back, since the repair after them mends hold with a margin; the moves are judged again after extraction.
  eco_repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -skip_last_gasp -verbose
  report_timing_summary "routed, after threshold-voltage swaps" $timing a
  puts "eco: after the swaps, [format_totals [timing_totals]]; endpoints under the hold floor worse than before:\
    [hold_worse_both $hold_reference $hold_floor]"
  repair_design -slew_margin 10 -cap_margin 10
  eco_repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
  puts "eco: after the repair, [format_totals [timing_totals]]; endpoints under the hold floor worse than before:\
    [hold_worse_both $hold_reference $hold_floor]"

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

  # The wires of every net on an added, moved or resized cell, and of every net whose pins changed, are taken up,
  # and only those nets are routed again. A swap to the other threshold voltage keeps the footprint and needs no
  # new wires. The incremental global route takes up the wires of every net on a cell that it saw change, swapped
  # cells included (1.1: 906 nets lost their wires for no new pin), so the wires that stay are detached from their
  # nets across its end and attached again after it.
  set touched 0
  set swapped 0
  set reroute {}
  set channel [open $changed_file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      lassign [dict get $routed $name] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
      puts $channel $name
      if {$location eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
        incr swapped
        continue
      }
    } else {
      puts $channel $name
    }
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] cell
      }
    }
  }
  close $channel
  set reconnected 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} continue
    if {![dict exists $connected [$net getName]] || [dict get $connected [$net getName]] ne [connections $net]} {
      dict set reroute [$net getName] pins
      incr reconnected
    }
  }
  set taken 0
  set detached {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $reroute [$net getName]]} {
      odb::dbWire_destroy $wire
      incr taken
    } else {
      $wire detach
      lappend detached $wire $net
    }
  }
  puts "eco: $swapped cells swapped to the other threshold voltage in place; $touched cells added, resized or moved; [dict size $reroute] nets to route again ($reconnected with changed pins only), wires of $taken taken up"
  # The usage that the loaded guides stand for is wider than the wires drawn, so the router reports overflow
  # where the detailed route has none (run6: GRT-0116 in this call); the changed nets are routed all the same,
  # and the detailed router, which sees the real wires, settles them.
  global_route -end_incremental -allow_congestion -congestion_report_file [file join $report_dir 9_eco_congestion.rpt]
  foreach {wire net} $detached {
    $wire attach $net
  }
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    incr open
    if {![dict exists $reroute [$net getName]]} {
      error "eco: [$net getName] lost its wires, but none of its cells or pins changed"
    }
  }
  puts "eco: [expr {[llength $detached] / 2}] nets keep their wires; $open nets left for the detailed router"
  global_connect
  check_clock_cells
  write_db [file join $build_dir 9_eco_placed.odb]
  exit
}

set timing [file join $report_dir 9_eco_timing.rpt]
set block [ord::get_db_block]
set summary [file join $report_dir 9_eco.txt]
set drc [file join $report_dir 9_eco_drc.rpt]

# only the nets that lost their wires in the repair step are routed, on the routed block
if {$step eq "route"} {
  lassign [route_changed_nets $block $drc eco] targets rounds seconds kept changed lost barred touched_nets
  set channel [open $summary w]
  puts $channel "changed nets routed on the routed block: $targets nets ($barred for pins with M2 shapes) in $rounds rounds, $seconds s"
  puts $channel "nets that kept their wires: $kept, of which the router changed $changed and took up $lost"
  close $channel
}

# The explicit fallback (ECO_REROUTE in flow/back.mk): every wire is taken up, the clock's too, and routed again on
# the global routes of the repair step.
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
  set touched_nets [lmap net [$block getNets] {$net getName}]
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
check_clock_cells

# the database is written before the extraction, which drops the router's patches, and renamed once judged
set database [file join $build_dir 9_eco.odb]
set spef [file join $build_dir 9_eco.spef]
write_db $database.new

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef.new
read_timing [list read_extracted $spef.new]
report_timing_summary "after the ECO, extracted" $timing a
file delete [file join $report_dir 9_clock.rpt]
report_clock_tree [file join $report_dir 9_clock.rpt]

# every move and swap of the repair and every new wire, judged on the extracted wires against the routed block
set hold_reference [read_hold_reference $hold_file]
set cells {}
set channel [open $changed_file]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    lappend cells $line
  }
}
close $channel
lassign [hold_judgement $hold_reference $hold_floor $hold_tolerance $cells $touched_nets] failures untouched_loss
set channel [open $summary a]
puts $channel "after the ECO, extracted: [format_totals [timing_totals]]"
foreach scene {ss ff} {
  puts $channel "endpoints under the hold floor of $hold_floor ps at [string toupper $scene]:\
    [dict size [hold_endpoints $hold_floor $scene]] after the ECO"
}
puts $channel [format "hold judgement: %d cells and %d nets changed, %d endpoints fail, largest loss outside the change %.2f ps\
  (tolerance %.2f ps)" [llength $cells] [llength $touched_nets] [llength $failures] $untouched_loss $hold_tolerance]
close $channel
puts [exec cat $summary]
puts [exec grep -E {^(==|ss|ff|standard)} $timing]

# a failed database and its parasitics are kept for diagnosis
if {[llength $failures]} {
  file rename -force $database.new [file join $build_dir 9_eco_failed.odb]
  file rename -force $spef.new [file join $build_dir 9_eco_failed.spef]
  error "eco: [llength $failures] endpoints end under the hold floor worse than before the ECO:\
    [format_failures $failures]; database kept as 9_eco_failed.odb"
}
file rename -force $spef.new $spef
file rename -force $database.new $database
