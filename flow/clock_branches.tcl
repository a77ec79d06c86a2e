# Not in the make chain: run7 fed its late branches in the route stage and came out of the ECO stage at -183 ps of
# setup (runs/run7.rst); the chain keeps release 1.0's route stage, and the swap stage speeds the late branch instead.
# Late clock branches fed one level higher up the tree, chosen on global-route parasitics (runs/clock_branches.rst).
# In run6 the trunk net of the north band also carried the wires to three memories' clock buffers, and the branch
# over the tracker and the walker and invalidation port registers came 40 to 50 ps after the mean of every register.
# A buffer whose registers, earliest included, come later than the mean by the tolerance is fed from the net that
# feeds its own driver, when the driver's delay that this skips is no more than the lateness and the margin.

# every register arrival below a clock buffer or gate, through buffers and gates
proc clock_registers_below {inst} {
  global clock_register_arrival clock_below
  if {[info exists clock_below($inst)]} {
    return $clock_below($inst)
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set times {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[info exists clock_register_arrival($load)]} {
        lappend times $clock_register_arrival($load)
      } elseif {[string match BUF* [[$load getMaster] getName]] || [string match ICG* [[$load getMaster] getName]]} {
        set times [concat $times [clock_registers_below $load]]
      }
    }
  }
  set clock_below($inst) $times
  return $times
}

# one round of moves at the scene; returns the number of buffers moved
proc advance_late_branches {scene tolerance margin least} {
  global clock_register_arrival clock_below
  array unset clock_register_arrival
  array unset clock_below
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  foreach pin [clock_pins_of [all_registers -clock clk -edge_triggered]] {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      set clock_register_arrival([[sta::sta_to_db_pin $pin] getInst]) $time
    }
  }
  set mean [lindex [statistics [lmap {inst time} [array get clock_register_arrival] {set time}]] 0]
  # the timer's pin of each buffer output, by its database terminal
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ BUF*"] -filter "direction == output"] {
    set output_pin([sta::sta_to_db_pin $pin]) $pin
  }
  set block [ord::get_db_block]
  set late {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set times [clock_registers_below $inst]
    if {[llength $times] < $least} continue
    # late as a whole: its earliest register too is later than the mean by the tolerance
    lassign [statistics $times] branch_mean earliest
    if {$earliest - $mean > $tolerance} {
      dict set late $inst [expr {$branch_mean - $mean}]
    }
  }
  set ranked {}
  foreach inst [$block getInsts] {
    if {![info exists clock_below($inst)] || [llength $clock_below($inst)] < $least} continue
    lassign [statistics $clock_below($inst)] branch_mean earliest
    lappend ranked [list [$inst getName] [llength $clock_below($inst)] [expr {$branch_mean - $mean}] [expr {$earliest - $mean}]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 3 $ranked] 0 5] {
    puts [format "route: branch %s, %d registers, mean %+.1f ps, earliest %+.1f ps against the mean" {*}$entry]
  }
  set moves {}
  dict for {inst lateness} $late {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set parent [$driver getInst]
    # the topmost late branch only
    if {[dict exists $late $parent]} continue
    if {![string match BUF* [[$parent getMaster] getName]]} continue
    set source [[$parent findITerm A] getNet]
    set grand [$source getFirstOutput]
    if {$grand eq "NULL" || ![string match BUF* [[[$grand getInst] getMaster] getName]]} continue
    set skipped [expr {[clock_arrival $output_pin([$parent findITerm Y]) $scene] - \
      [clock_arrival $output_pin($grand) $scene]}]
    if {$skipped > $lateness + $margin} continue
    lappend moves $inst $source $lateness $skipped
  }
  foreach {inst source lateness skipped} $moves {
    set input [$inst findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    puts [format "route: %s (%d registers, %.1f ps late) fed from %s, ahead of %s by %.1f ps" [$inst getName] \
      [llength [clock_registers_below $inst]] $lateness [$source getName] [$old getName] $skipped]
  }
  puts [format "route: %d late branches fed one level higher at %s, mean of every register %.1f ps" \
    [expr {[llength $moves] / 4}] $scene $mean]
  return [expr {[llength $moves] / 4}]
}

# Rounds of moves, each in an incremental round of the router so that the moved nets are routed before the next
# choice. The moves edit the database directly, and the estimator keeps those nets in its set of invalid nets,
# which estimate_parasitics -global_routing does not clear; the next resizer call then stopped on EST-0104
# (inconsistent parasitics state). A placement estimate clears that set, and the route estimate follows it.
proc feed_late_branches {scene tolerance margin least rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    set moved [advance_late_branches $scene $tolerance $margin $least]
    global_route -end_incremental
    incr total $moved
    if {!$moved} break
  }
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  return $total
}
