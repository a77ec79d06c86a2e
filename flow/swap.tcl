# Threshold-voltage swaps on the routed block, after the ECO stage. An SLVT cell has its LVT twin's footprint,
# pins and pin shapes, so a swap keeps every wire: this stage changes no placement and no routing, and the final
# stage extracts the same wires again. Timing is judged on the ECO stage's extracted parasitics; the release run
# showed that they give the sign-off figures (setup -28.86 ps against -28.9, hold at FF +7.07 against +7.1).
#
# 1. Cells on setup paths under the margin at SS, flops at both ends included, go to SLVT; a swap that leaves a
#    hold path short at FF is taken back.
# 2. Clock buffers are tried one at a time, each kept only when it helps and breaks nothing that this stage
#    measures: the LVT buffers on the launch clock paths of the setup paths still under the margin, and on the clock
#    paths of port registers that lie far from their clock's mean arrival. A faster buffer moves every register
#    below it earlier, so each trial is timed in full: setup at SS, hold at FF and the port registers' offset from
#    the mean at both.
# 3. Drivers of nets over the slew limit at SS go to SLVT.
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]

read_db [file join $build_dir 9_eco.odb]
set_dont_use $dont_use_cells
source [file join $platform_dir setRC.tcl]
set spef [file join $build_dir 9_eco.spef]
read_timing [list read_extracted $spef]
set timing [file join $report_dir 9_swap_timing.rpt]
report_timing_summary "routed, after the ECO, extracted" $timing w

# margins of this stage, in ps
set setup_margin 5.0
set hold_floor 5.0
set port_limit 58.0
set slew_limit 320.0

set block [ord::get_db_block]
set db [ord::get_db]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

proc slvt_twin {master} {
  if {![string match *_ASAP7_75t_L $master]} {
    return ""
  }
  set twin [string range $master 0 end-1]SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc ps {value} {
  return [sta::time_sta_ui $value]
}
proc setup_wns {} {
  return [ps [sta::worst_slack_scene [sta::find_scene ss] max]]
}
proc setup_tns {} {
  return [ps [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
}
proc hold_wns {} {
  return [ps [sta::worst_slack_scene [sta::find_scene ff] min]]
}

# the port registers' worst offset from the mean arrival of their clock's registers, as report_clock_tree counts it
set clock_registers {}
foreach clock {clk reg_clk} {
  dict set clock_registers $clock [clock_pins_of [all_registers -clock $clock -edge_triggered]]
}
set port_groups [list \
  clk [port_registers {eng_*}] clk [port_registers {walk_* inv_*}] clk [port_registers {bus_in_*}] \
  clk [port_registers {bus_out_*}] \
  reg_clk [port_registers {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]]
proc arrivals {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}
proc port_offset {scene} {
  global clock_registers port_groups
  set means {}
  foreach clock {clk reg_clk} {
    dict set means $clock [lindex [statistics [arrivals [dict get $clock_registers $clock] $scene]] 0]
  }
  set worst 0.0
  foreach {clock pins} $port_groups {
    set times [arrivals $pins $scene]
    if {![llength $times]} continue
    lassign [statistics $times] group_mean low high
    set mean [dict get $means $clock]
    set worst [expr {max($worst, abs($high - $mean), abs($low - $mean))}]
  }
  return $worst
}
proc state {} {
  return [list [setup_wns] [setup_tns] [hold_wns] [port_offset ss] [port_offset ff]]
}
proc show {title values} {
  lassign $values wns tns hold port_ss port_ff
  puts [format "swap: %-40s setup WNS %8.2f ps TNS %10.1f ps, hold WNS %7.2f ps, port offset %5.1f ps (SS) %5.1f ps (FF)" \
    $title $wns $tns $hold $port_ss $port_ff]
}

# A path's pins include its launch clock path (the first version of this stage swapped 16 clock buffers in its data
# rounds), so the data cells are told apart from the clock tree by their output net: a cell that drives a clock net
# is a clock buffer or gate and is left to the clock trials below.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master] || [string match fakeram* $master]}]
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc path_insts {path_end {part data}} {
  set capture [[sta::sta_to_db_pin [get_property $path_end endpoint]] getInst]
  set data {}
  set registers {}
  foreach pin [[$path_end path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    if {[is_register $inst]} {
      lappend registers $inst
    }
    if {![drives_clock $inst]} {
      lappend data $inst
    }
  }
  if {$part eq "launch"} {
    # the register that launches the path; a register that feeds itself is its own launch
    foreach inst $registers {
      if {$inst ne $capture} {
        return $inst
      }
    }
    return [expr {[llength $registers] ? $capture : ""}]
  }
  return [lsort -unique $data]
}
proc failing_setup {margin} {
  return [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {$margin * 1e-12}]]
}

set current [state]
show "start" $current

# 1. data paths and their flops
# Each round swaps every LVT cell on the paths still under the margin; a swapped cell on a hold path under the floor
# at FF goes back and is not tried again. A round is repeated while it swaps anything, since each swap can bring
# other paths under the margin.
proc data_pass {pass} {
  global setup_margin hold_floor before data_swapped hold_blocked current
  set changed 0
  for {set round 1} {$round <= 12} {incr round} {
    set added 0
    foreach path_end [failing_setup $setup_margin] {
      foreach inst [path_insts $path_end] {
        set name [$inst getName]
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin eq "" || [dict exists $hold_blocked $name]} continue
        swap $inst $twin
        dict set data_swapped $name 1
        incr added
      }
    }
    incr changed $added
    if {!$added} break
    set reverted 0
    foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 2000 -endpoint_path_count 1 \
                        -slack_max [expr {$hold_floor * 1e-12}]] {
      foreach inst [path_insts $path_end] {
        set name [$inst getName]
        if {![dict exists $data_swapped $name]} continue
        swap $inst [dict get $before $name]
        dict unset data_swapped $name
        dict set hold_blocked $name 1
        incr reverted
      }
    }
    set current [state]
    show "pass $pass, data paths, round $round: $added swapped, $reverted back" $current
  }
  return $changed
}

# 2. clock buffers, one trial each
proc clock_chain {iterm} {
  # the cells that drive a register's clock pin (a database pin), from the register up to the clock port
  set chain {}
  for {set depth 0} {$depth < 40 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend chain $inst
    set iterm "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "POWER"
          && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
        break
      }
    }
  }
  return $chain
}

proc late_port_registers {scene limit} {
  global clock_registers port_groups
  set late {}
  foreach clock {clk reg_clk} {
    set mean [lindex [statistics [arrivals [dict get $clock_registers $clock] $scene]] 0]
    foreach {group_clock pins} $port_groups {
      if {$group_clock ne $clock} continue
      foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne "" && $time - $mean > $limit} {
          lappend late $pin
        }
      }
    }
  }
  return $late
}

proc better {new old} {
  global hold_floor port_limit
  lassign $old wns tns hold port_ss port_ff
  lassign $new new_wns new_tns new_hold new_port_ss new_port_ff
  # nothing that this stage measures may break or get worse past its limit
  if {$new_hold < min($hold, $hold_floor)} { return 0 }
  foreach a [list $new_port_ss $new_port_ff] b [list $port_ss $port_ff] {
    if {$a > max($b, $port_limit)} { return 0 }
  }
  if {$new_wns < $wns - 0.05} { return 0 }
  # and something gets better
  if {$new_wns > $wns + 0.2} { return 1 }
  if {$new_tns > $tns + 1.0} { return 1 }
  if {max($port_ss, $port_ff) > $port_limit && max($new_port_ss, $new_port_ff) < max($port_ss, $port_ff) - 0.2} { return 1 }
  return 0
}

proc clock_pass {pass} {
  global setup_margin port_limit current clock_swaps
  set tried {}
  set changed 0
  for {set round 1} {$round <= 3} {incr round} {
    set candidates {}
    foreach path_end [failing_setup $setup_margin] {
      set launch [path_insts $path_end launch]
      if {$launch eq ""} continue
      set clock_pin [$launch findITerm CLK]
      if {$clock_pin eq "NULL"} continue
      foreach inst [clock_chain $clock_pin] {
        lappend candidates $inst
      }
    }
    foreach scene {ss ff} {
      foreach pin [late_port_registers $scene $port_limit] {
        foreach inst [clock_chain [sta::sta_to_db_pin $pin]] {
          lappend candidates $inst
        }
      }
    }
    set kept 0
    foreach inst $candidates {
      set name [$inst getName]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set master [[$inst getMaster] getName]
      set twin [slvt_twin $master]
      if {$twin eq "" || [string match ICG* $master]} continue
      swap $inst $twin
      set trial [state]
      if {[better $trial $current]} {
        set current $trial
        incr kept
        incr clock_swaps
        incr changed
        show "kept $name" $current
      } else {
        swap $inst $master
      }
    }
    set current [state]
    show "pass $pass, clock buffers, round $round: $kept kept" $current
    if {!$kept} break
  }

  return $changed
}

# data paths, then clock buffers, again while either changes anything: a clock buffer moves the capture of some paths
# earlier, and those paths get their data swaps in the next pass; a buffer refused once is tried again there
set data_swapped {}
set hold_blocked {}
set clock_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed [data_pass $pass]
  incr changed [clock_pass $pass]
  if {!$changed} break
}
set data_swaps [dict size $data_swapped]

# 3. slew: the drivers of nets over the limit at SS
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
set slew_swaps 0
set violators [slew_violators]
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "swap: slew report names $name, which is not a pin"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    swap $inst $twin
    incr slew_swaps
  }
}
set slew_left [slew_violators]
set current [state]
show "slew drivers: $slew_swaps of [llength $violators] pins' drivers" $current
puts "swap: pins over the slew limit at SS after the swaps: [llength $slew_left] ([join [lrange $slew_left 0 4] {, }])"

# every change must be a swap to the SLVT twin in place, since no routing follows
set swapped 0
set clock_net_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "swap: $name was added; this stage only swaps threshold voltages"
  }
  set master [dict get $before $name]
  if {$master eq [[$inst getMaster] getName]} continue
  if {[slvt_twin $master] ne [[$inst getMaster] getName]} {
    error "swap: $name changed from $master to [[$inst getMaster] getName], not to its SLVT twin"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "swap: cells were removed"
}
set channel [open [file join $report_dir 9_swap.txt] w]
puts $channel "$swapped cells swapped to SLVT in place: $data_swaps on setup paths, $clock_swaps clock buffers, $slew_swaps slew drivers"
close $channel
puts "swap: [exec cat [file join $report_dir 9_swap.txt]]"

write_db [file join $build_dir 9_swap.odb]
report_timing_summary "after the swaps, on the ECO stage's extracted wires" $timing a
file delete [file join $report_dir 9_swap_clock.rpt]
report_clock_tree [file join $report_dir 9_swap_clock.rpt]
puts [exec grep -E {^(==|ss|ff|standard)} $timing]
