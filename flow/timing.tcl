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
    set free {}
    foreach pin [dict get $gates {}] {
      lappend free [clock_arrival $pin $scene]
    }
    set target [lindex [statistics $free] 0]
    set early 0
    dict for {gate pins} $gates {
      if {$gate eq ""} continue
      set times {}
      foreach pin $pins {
        lappend times [clock_arrival $pin $scene]
      }
      set mean [lindex [statistics $times] 0]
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
    puts [format "balance: round %d, free registers' mean %.1f ps at %s, %d gates more than %.0f ps ahead" \
      $round $target $scene $early $tolerance]
    if {!$early} break
  }
  return $added
}
