# the SDC is read once parasitics are in place, since its port delays count from the register nearest
# the mean clock arrival, and read again after set_load changes a port's parasitics
proc read_timing {parasitics} {
  global project_root
  set ::clock_tree_built 1
  {*}$parasitics
  read_constraints [file join $project_root constraints flow.sdc]
  set_propagated_clock [all_clocks]

  # the reset synchronizers' test bypass is timed by sign-off only in shift mode, at 10 ns
  set_case_analysis 0 [get_ports test_mode]

  # scan_en's input delay counts from a clk register, and at the repair periods OpenSTA pairs it with a
  # reg_clk edge 61 ns later for hold, so its hold into reg_clk is left out of repair. The enable is held at 0
  # in the sign-off func mode and free in the shift mode, where both clocks run at 10 ns and that hold is timed
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]
  {*}$parasitics
}

proc read_extracted {spef} {
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
}

# worst slack and negative slack at each corner, the worst paths, and the cell count
proc report_timing_summary {title file access} {
  set channel [open $file $access]
  puts $channel "== $title"
  foreach scene {ss ff} {
    puts $channel [format "%s  setup WNS %8.2f ps  TNS %10.1f ps  hold WNS %8.2f ps  TNS %10.1f ps" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
  }
  set cells 0
  set slvt 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $channel [format "standard cells %d (taps and fill aside), area %.0f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
  close $channel
  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay max -scenes ss -fields {fanout capacitance slew} -digits 1 >> $file
  report_checks -path_delay min -scenes ff -fields {fanout capacitance slew} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# clock arrival at a register's clock pin in ps, midway between the early and late rise
proc clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    if {![string match SDF* [get_property $cell ref_name]]} continue
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  return $pins
}

# registers on the port paths of one interface, from its inputs and to its outputs
proc port_registers {patterns} {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
  }
  if {[llength $outputs]} {
    set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  }
  return [clock_pins_of [lsort -unique $cells]]
}

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# skew, latency by port-register group against the mean of every register of its clock, and the memories
proc report_clock_tree {file} {
  sta::worst_slack_cmd max
  foreach {side scene} {-setup ss -hold ff} {
    report_clock_skew $side -scenes $scene >> $file
  }
  set channel [open $file a]
  set groups [list \
    "engine south" clk [port_registers {eng_*}] \
    "walker and invalidation north" clk [port_registers {walk_* inv_*}] \
    "bus west" clk [port_registers {bus_in_*}] \
    "bus east" clk [port_registers {bus_out_*}] \
    "register port north" reg_clk [port_registers {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]]
  foreach scene {ss ff} {
    set means {}
    foreach clock {clk reg_clk} {
      set times {}
      foreach pin [clock_pins_of [all_registers -clock $clock -edge_triggered]] {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      lassign [statistics $times] mean low high
      dict set means $clock $mean
      puts $channel [format "%s  every %s register: %d, mean %.1f ps, %.1f to %.1f ps" $scene $clock [llength $times] $mean $low $high]
    }
    puts $channel [format "%-30s %-8s %6s %8s %8s %8s %10s" group clock registers mean min max "off mean"]
    set worst 0.0
    foreach {name clock pins} $groups {
      set times {}
      foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        puts $channel [format "%-30s %-8s %6d" $name $clock 0]
        continue
      }
      lassign [statistics $times] group_mean group_low group_high
      set mean [dict get $means $clock]
      set off [expr {max(abs($group_high - $mean), abs($group_low - $mean))}]
      set worst [expr {max($worst, $off)}]
      puts $channel [format "%-30s %-8s %6d %8.1f %8.1f %8.1f %10.1f" $name $clock [llength $times] $group_mean $group_low $group_high $off]
    }
    puts $channel [format "%s  port registers: worst offset from their clock's mean %.1f ps" $scene $worst]
    foreach memory [get_cells -filter "ref_name == fakeram_256x128" *] {
      set inputs [get_pins -of_objects $memory -filter "direction == input && name != clk"]
      set times {}
      foreach pin [clock_pins_of [get_fanin -to $inputs -startpoints_only -only_cells -flat]] {
        lappend times [clock_arrival $pin $scene]
      }
      puts $channel [format "%s  memory %s clock %.1f ps, its %d input registers %.1f to %.1f ps" $scene [get_full_name $memory] \
        [clock_arrival [get_pins -of_objects $memory -filter "name == clk"] $scene] [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts $channel ""
  }
  close $channel
}

# the clock gate that a register's clock passes, or nothing for a register on the free tree
proc clock_gate_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Arrivals are aligned to the free registers around each clock cell rather than to the mean of the block: the north
# band is a long branch from the trunk, and a gate aligned to the block's mean there captured 93 ps ahead of the
# free registers that launch into it. The mean is taken over a 60 um square, or over the block where that square
# holds fewer than 20 free registers.
proc local_arrivals {scene} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bins {}
  set every {}
  sta::worst_slack_cmd max
  foreach pin [clock_pins_of [all_registers -clock clk -edge_triggered]] {
    if {[clock_gate_of $pin] ne ""} continue
    set time [clock_arrival $pin $scene]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend bins [expr {int($x / $dbu / 20)}],[expr {int($y / $dbu / 20)}] $time
    lappend every $time
  }
  return [list $bins [lindex [statistics $every] 0]]
}

proc local_target {arrivals x y} {
  lassign $arrivals bins mean
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column [expr {int($x / $dbu / 20)}]
  set row [expr {int($y / $dbu / 20)}]
  set times {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[dict exists $bins $key]} {
        lappend times {*}[dict get $bins $key]
      }
    }
  }
  if {[llength $times] < 20} {
    return $mean
  }
  return [lindex [statistics $times] 0]
}

# The builder brings the registers behind clock gates 25 to 45 ps ahead of the free ones. Each gate whose
# registers arrive earlier than the free registers' mean by more than the tolerance gets one more buffer ahead of
# its clock pin, a round at a time, with the parasitics estimated again after each
proc balance_clock_gates {parasitics scene tolerance rounds {prefix clkdelay}} {
  set block [ord::get_db_block]
  set gates {}
  foreach pin [clock_pins_of [all_registers -clock clk -edge_triggered]] {
    dict lappend gates [clock_gate_of $pin] $pin
  }
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    {*}$parasitics
    sta::worst_slack_cmd max
    set local [local_arrivals $scene]
    set early 0
    dict for {gate pins} $gates {
      if {$gate eq ""} continue
      set times {}
      foreach pin $pins {
        lappend times [clock_arrival $pin $scene]
      }
      set mean [lindex [statistics $times] 0]
      set target [local_target $local {*}[lrange [$gate getLocation] 0 1]]
      if {$target - $mean <= $tolerance} continue
      set clock_pin [get_pins "[$gate getName]/CLK"]
      lassign [$gate getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      [[$gate findITerm CLK] getNet] setSigType CLOCK
      incr added
      incr early
    }
    puts [format "balance: round %d at %s, %d gates more than %.0f ps ahead of the free registers around them" \
      $round $scene $early $tolerance]
    if {!$early} break
  }
  return $added
}

# cells that pass the clock from the clock ports down to the register and memory pins: every cell on the way
# but registers and memories, so that a delay cell or gate put into a clock net is found as well
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk reg_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set cells {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# The tree is built once, by the clock stage, which marks each of its cells. A cell in the clock network without
# the mark came from a later repair, and a clock buffer that drives nothing is left over from a retap (the builder's
# dummy loads, clkload*, drive nothing by design).
proc mark_clock_cells {} {
  set count 0
  foreach inst [clock_network_cells] {
    if {[odb::dbIntProperty_find $inst clock_tree] eq "NULL"} {
      odb::dbIntProperty_create $inst clock_tree 1
    }
    incr count
  }
  return $count
}

proc check_clock_cells {} {
  set foreign {}
  set idle {}
  set count 0
  foreach inst [clock_network_cells] {
    incr count
    if {[odb::dbIntProperty_find $inst clock_tree] eq "NULL"} {
      lappend foreign "[$inst getName] ([[$inst getMaster] getName])"
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {[string match clkload* [$inst getName]]} continue
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
      lappend idle [$inst getName]
    }
  }
  if {[llength $foreign] || [llength $idle]} {
    error "clock network: of $count cells, [llength $foreign] were not placed by the clock stage [lrange $foreign 0 9]\
      and [llength $idle] drive nothing [lrange $idle 0 9]"
  }
  puts "clock network: $count cells, each from the clock stage and each with a load"
  return $count
}

# clock buffers that a retap left without a load go, with their nets, until none is left
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach inst [clock_network_cells] {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [string match clkload* [$inst getName]]} continue
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

# clock arrival of every clk register at a scene, by the clock gate that it sits behind ("" for none)
proc register_arrivals {scene} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [clock_pins_of [all_registers -clock clk -edge_triggered]] {
    dict lappend arrivals [clock_gate_of $pin] [clock_arrival $pin $scene]
  }
  return $arrivals
}

# the net up the clock network from a cell's clock input whose arrival is nearest the target; the search stops
# at a clock gate and below the root cell, and 40 ps above the target
proc clock_net_nearest {iterm target scene} {
  set net [$iterm getNet]
  set best $net
  set best_error [expr {abs([clock_arrival [iterm_pin $iterm] $scene] - $target)}]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {[$net getFirstOutput] eq "NULL"} break
    set arrival [clock_arrival [iterm_pin $input] $scene]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
    if {$arrival < $target - 40} break
  }
  return $best
}

# each gate to the net whose arrival is the free registers' mean less the gate's own delay, through a feed buffer
# beside the gates where group_size or more go to one net
proc lift_clock_gates {scene group_size} {
  set block [ord::get_db_block]
  set arrivals [register_arrivals $scene]
  set local [local_arrivals $scene]
  set groups {}
  dict for {gate times} $arrivals {
    if {$gate eq ""} continue
    set clock_pin [$gate findITerm CLK]
    set own [expr {[lindex [statistics $times] 0] - [clock_arrival [iterm_pin $clock_pin] $scene]}]
    set target [local_target $local {*}[lrange [$gate getLocation] 0 1]]
    set net [clock_net_nearest $clock_pin [expr {$target - $own}] $scene]
    if {$net ne [$clock_pin getNet]} {
      dict lappend groups [$net getName] $gate
    }
  }
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set feeds 0
  set direct 0
  set fed 0
  dict for {name gates} $groups {
    set net [$block findNet $name]
    set source ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      set source [[[$driver getInst] findITerm A] getNet]
      if {[$source getFirstOutput] eq "NULL"} {
        set source ""
      }
    }
    if {[llength $gates] < $group_size || $source eq ""} {
      foreach gate $gates {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
        incr direct
      }
      continue
    }
    set xs {}
    set ys {}
    set feed_net [odb::dbNet_create $block clkgate_feed_net_$feeds]
    $feed_net setSigType CLOCK
    foreach gate $gates {
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $feed_net
    }
    set buffer [odb::dbInst_create $block $master clkgate_feed_$feeds]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $feed_net
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    incr feeds
    incr fed [llength $gates]
  }
  detailed_placement
  puts "clock gates: $direct lifted straight, $fed through $feeds feed buffers"
}

# a feed whose gates' registers come later than the free registers' mean by more than the tolerance takes its
# input from one level higher, a round at a time
proc raise_gate_feeds {scene tolerance rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals $scene]
    set local [local_arrivals $scene]
    set raised 0
    foreach buffer [$block getInsts] {
      if {![string match clkgate_feed_* [$buffer getName]]} continue
      set times {}
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[dict exists $arrivals [$iterm getInst]]} {
          lappend times {*}[dict get $arrivals [$iterm getInst]]
        }
      }
      if {![llength $times]} continue
      set target [local_target $local {*}[lrange [$buffer getLocation] 0 1]]
      if {[lindex [statistics $times] 0] - $target < $tolerance} continue
      set driver [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
      set up [[[$driver getInst] findITerm A] getNet]
      if {[$up getFirstOutput] eq "NULL"} continue
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $up
      incr raised
    }
    puts [format "clock gates: round %d, %d feeds raised a level" $round $raised]
    if {!$raised} break
  }
}

# Leaf nets to the mean of every register: an early leaf gets a delay buffer ahead of its driver, a late one takes
# its driver's input from the net up the tree whose arrival fits.
proc align_clock_leaves {scene tolerance rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # leaves of port registers go to the mean of the block, since the port budgets count from it
  set port_leaves {}
  foreach pin [port_registers {eng_* walk_* inv_* bus_in_* bus_out_*}] {
    dict set port_leaves [[sta::sta_to_db_pin $pin] getNet] 1
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set local [local_arrivals $scene]
    set leaves {}
    foreach pin [clock_pins_of [all_registers -clock clk -edge_triggered]] {
      dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [clock_arrival $pin $scene]
    }
    # Every move is chosen first and the lifts are made last. A lift is a database edit, which leaves its nets
    # in the estimator's set of invalid nets, and an insert_buffer after it stops with EST-0104 (run12).
    set delays {}
    set lifts {}
    dict for {net times} $leaves {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
      set input [[$driver getInst] findITerm A]
      if {[dict exists $port_leaves $net]} {
        set target [lindex $local 1]
      } else {
        set target [local_target $local {*}[lrange [[$driver getInst] getLocation] 0 1]]
      }
      set off [expr {[lindex [statistics $times] 0] - $target}]
      if {$off < -$tolerance} {
        lappend delays $input
      } elseif {$off > $tolerance} {
        set at_input [clock_arrival [iterm_pin $input] $scene]
        set upper [clock_net_nearest $input [expr {$at_input - $off}] $scene]
        if {$upper ne [$input getNet]} {
          lappend lifts $input $upper
        }
      }
    }

    set delayed 0
    foreach input $delays {
      lassign [$input getAvgXY] found x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [iterm_pin $input]] \
        -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]] \
        -buffer_name clkleaf_delay_${round}_$delayed -net_name clkleaf_delay_net_${round}_$delayed
      [$input getNet] setSigType CLOCK
      incr delayed
    }
    set lifted 0
    foreach {input upper} $lifts {
      $input disconnect
      $input connect $upper
      incr lifted
    }
    detailed_placement
    puts [format "clock leaves: round %d at %s, %d delayed, %d lifted" $round $scene $delayed $lifted]
    if {!$delayed && !$lifted} break
  }
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
