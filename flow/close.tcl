# Closing ECO on the routed block, after the fix stage, by threshold-voltage swaps in place: no cell moves and no wire
# changes. The swap stage judges hold at FF alone, and release 1.1.1's final extraction left setup at SS -3.40 ps on
# six tracker endpoints and hold at SS -0.81 ps on one micro-cache register (runs/release111.rst).
#
# 1. Hold at SS and FF. For each register pin under the hold margin at either corner, the LVT buffers of its capture
#    clock path (not the clock gate) are tried at their SLVT twin, one at a time: an earlier capture edge. A trial is
#    kept when the worse of hold at SS and at FF gets better, setup at SS gets no worse, and the port registers stay
#    within the swap stage's limit of their clock's mean arrival.
# 2. Setup at SS. The LVT cells on each path under the setup margin are tried at their SLVT twin, one at a time,
#    nearest the end first; a trial is kept when setup at SS gets better and hold at SS and FF stays at or above the
#    hold margin (or where it was). Then the LVT buffers of those paths' launch clocks are tried the same way (an
#    earlier launch edge), kept only when the port registers also stay within the limit, and the data cells again
#    while either pass keeps anything. The swap stage tried the same launch buffers with a hold floor of 5 ps at FF.
#
# A first version also tried stronger cells of the same function, with only their nets routed again. On release
# 1.1.1 it reached +0.05 ps of setup at SS on the estimate with six resized tracker buffers and one hold buffer, but
# the router left 55 shorts and spacing markers between the changed tracker nets and their neighbours, the same 55
# after their wires and the neighbours' were taken up and routed again twice (runs/release111.rst).
#
# The make rule runs this script twice: FLOW_CLOSE_STEP=extract writes the fix stage's extracted parasitics in a
# session of its own, since a database written after an extraction loses the router's patches (flow/final.tcl), and
# FLOW_CLOSE_STEP=close makes the swaps.
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]

set step $::env(FLOW_CLOSE_STEP)
if {$step ni {extract close}} {
  error "close: FLOW_CLOSE_STEP is $step, not extract or close"
}
read_db [file join $build_dir 9_fix.odb]
set_dont_use $dont_use_cells
source [file join $platform_dir setRC.tcl]
set spef [file join $build_dir 9_close_before.spef]
if {$step eq "extract"} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  exit
}
read_timing [list read_extracted $spef]
set timing [file join $report_dir 9_close_timing.rpt]
report_timing_summary "routed, after the fix stage, extracted" $timing w

# margins of this stage, in ps, the user time unit of the kit's Liberty (and so of -slack_max and of the slack
# properties); the sign-off limit is a slack of zero. The port limit is the swap stage's.
set setup_margin 2.0
set hold_margin 2.0
set port_limit 58.0
set max_trials 600

set block [ord::get_db_block]
set db [ord::get_db]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

proc ps {value} {
  return [sta::time_sta_ui $value]
}
proc state {} {
  return [list \
    [ps [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [ps [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
    [ps [sta::worst_slack_scene [sta::find_scene ss] min]] \
    [ps [sta::worst_slack_scene [sta::find_scene ff] min]]]
}
proc show {title values} {
  lassign $values wns tns hold_ss hold_ff
  puts [format "close: %-60s setup WNS %7.2f ps TNS %8.1f ps, hold WNS %6.2f ps (SS) %6.2f ps (FF)" \
    $title $wns $tns $hold_ss $hold_ff]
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
# a cell that drives a clock net belongs to the clock tree
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# the data cells of a path, from its start to its end, without its clock paths
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    if {[drives_clock $inst] || [[$inst getMaster] isBlock]} continue
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}
# the cells that drive a register's clock pin (a database pin), from the register up to the clock port
proc clock_chain {iterm} {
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

# the port registers' worst offset from the mean arrival of their clock's registers, as the swap stage counts it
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
proc port_offset {} {
  global clock_registers port_groups
  set worst 0.0
  foreach scene {ss ff} {
    set means {}
    foreach clock {clk reg_clk} {
      dict set means $clock [lindex [statistics [arrivals [dict get $clock_registers $clock] $scene]] 0]
    }
    foreach {clock pins} $port_groups {
      set times [arrivals $pins $scene]
      if {![llength $times]} continue
      lassign [statistics $times] group_mean low high
      set mean [dict get $means $clock]
      set worst [expr {max($worst, abs($high - $mean), abs($low - $mean))}]
    }
  }
  return $worst
}

set current [state]
set port_now [port_offset]
show [format "start, port offset %.1f ps" $port_now] $current
set trials 0
set started [clock seconds]
set changes {}

# 1. hold: earlier capture clocks
proc hold_pins {} {
  global hold_margin
  set pins {}
  foreach scene {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max $hold_margin] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin direction] ne "input" || [sta::sta_to_db_pin $pin] eq "NULL"} continue
      set name [get_full_name $pin]
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}
set tried {}
for {set round 1} {$round <= 4} {incr round} {
  set pins [hold_pins]
  if {![llength $pins]} break
  puts "close: hold round $round, [llength $pins] register pins under the margin: [join $pins {, }]"
  set kept 0
  foreach name $pins {
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    foreach cell [clock_chain $clock_pin] {
      set cell_name [$cell getName]
      set master [[$cell getMaster] getName]
      set twin [slvt_twin $master]
      if {$twin eq "" || [string match ICG* $master] || [dict exists $tried $cell_name]} continue
      dict set tried $cell_name 1
      incr trials
      $cell swapMaster [$db findMaster $twin]
      set trial [state]
      lassign $current wns tns hold_ss hold_ff
      lassign $trial new_wns new_tns new_hold_ss new_hold_ff
      if {min($new_hold_ss, $new_hold_ff) > min($hold_ss, $hold_ff) + 0.05 && $new_wns >= min($wns, $setup_margin) - 0.05
          && $new_tns >= $tns - 0.5} {
        set port_trial [port_offset]
        if {$port_trial <= max($port_now, $port_limit)} {
          set current $trial
          set port_now $port_trial
          dict set changes $cell_name [list $master $twin clock]
          incr kept
          show [format "%s %s -> %s (clock), port offset %.1f ps" $cell_name $master $twin $port_now] $current
          continue
        }
      }
      $cell swapMaster [$db findMaster $master]
    }
  }
  show "hold round $round: $kept kept, $trials trials in [expr {[clock seconds] - $started}] s" $current
  if {!$kept} break
}

# 2. setup: SLVT twins of the data cells
proc accept {new old} {
  global hold_margin
  lassign $old wns tns hold_ss hold_ff
  lassign $new new_wns new_tns new_hold_ss new_hold_ff
  if {$new_hold_ss < min($hold_ss, $hold_margin) || $new_hold_ff < min($hold_ff, $hold_margin)} { return 0 }
  if {$new_wns < $wns - 0.05} { return 0 }
  if {$new_wns > $wns + 0.05} { return 1 }
  return [expr {$new_tns > $tns + 0.2}]
}
# the endpoints under the margin and the cells of their worst paths, by name: a path found before a change is not
# read after it (reading one made OpenSTA stop on signal 11 in a first version of this stage)
proc setup_targets {} {
  global setup_margin
  set targets {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    set names {}
    foreach inst [path_cells $path_end] {
      lappend names [$inst getName]
    }
    lappend targets [list [get_full_name [get_property $path_end endpoint]] $names]
  }
  return $targets
}
# the launch register of a path, by name, or "" for a path from an input port
proc launch_register {path_end} {
  set pin [sta::sta_to_db_pin [get_property $path_end startpoint]]
  if {$pin eq "NULL"} {
    return ""
  }
  return [[$pin getInst] getName]
}
set tried {}
set tried_clock {}
proc data_round {round} {
  global tried trials max_trials block db current changes started
  set kept 0
  foreach target [setup_targets] {
    lassign $target endpoint names
    foreach name [lreverse $names] {
      if {[dict exists $tried $name] || $trials >= $max_trials} continue
      dict set tried $name 1
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set twin [slvt_twin $master]
      if {$twin eq ""} continue
      incr trials
      $inst swapMaster [$db findMaster $twin]
      set trial [state]
      if {[accept $trial $current]} {
        set current $trial
        dict set changes $name [list $master $twin data]
        incr kept
        show "$name $master -> $twin" $current
        continue
      }
      $inst swapMaster [$db findMaster $master]
    }
  }
  show "setup data round $round: $kept kept, $trials trials in [expr {[clock seconds] - $started}] s" $current
  return $kept
}
proc clock_round {round} {
  global setup_margin tried_clock trials max_trials block db current changes started port_now port_limit
  set launches {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    set name [launch_register $path_end]
    if {$name ne "" && $name ni $launches} {
      lappend launches $name
    }
  }
  set kept 0
  foreach name $launches {
    set clock_pin [[$block findInst $name] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    foreach cell [clock_chain $clock_pin] {
      set cell_name [$cell getName]
      set master [[$cell getMaster] getName]
      set twin [slvt_twin $master]
      if {$twin eq "" || [string match ICG* $master] || [dict exists $tried_clock $cell_name] || $trials >= $max_trials} continue
      dict set tried_clock $cell_name 1
      incr trials
      $cell swapMaster [$db findMaster $twin]
      set trial [state]
      if {[accept $trial $current]} {
        set port_trial [port_offset]
        if {$port_trial <= max($port_now, $port_limit)} {
          set current $trial
          set port_now $port_trial
          dict set changes $cell_name [list $master $twin clock]
          incr kept
          show [format "%s %s -> %s (launch clock), port offset %.1f ps" $cell_name $master $twin $port_now] $current
          continue
        }
      }
      $cell swapMaster [$db findMaster $master]
    }
  }
  show "setup clock round $round: $kept kept, $trials trials in [expr {[clock seconds] - $started}] s" $current
  return $kept
}
for {set round 1} {$round <= 6 && $trials < $max_trials} {incr round} {
  if {![llength [setup_targets]]} break
  set kept [data_round $round]
  incr kept [clock_round $round]
  if {!$kept} break
}

# every change must be a swap to the SLVT twin in place, since no routing follows
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "close: $name was added; this stage only swaps threshold voltages"
  }
  set master [dict get $before $name]
  if {$master eq [[$inst getMaster] getName]} continue
  if {[slvt_twin $master] ne [[$inst getMaster] getName]} {
    error "close: $name changed from $master to [[$inst getMaster] getName], not to its SLVT twin"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "close: cells were removed"
}
set channel [open [file join $report_dir 9_close.txt] w]
puts $channel "$swapped cells swapped to SLVT in place, $trials trials; port offset [format %.1f $port_now] ps"
foreach {name change} $changes {
  puts $channel "[lindex $change 2]: $name [lindex $change 0] -> [lindex $change 1]"
}
close $channel
puts [exec cat [file join $report_dir 9_close.txt]]

write_db [file join $build_dir 9_close.odb]
report_timing_summary "after closing, on the fix stage's extracted wires (no wire changed)" $timing a
puts [exec grep -E {^(==|ss|ff|standard)} $timing]
