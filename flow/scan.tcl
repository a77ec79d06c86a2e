source [file join [file dirname [file normalize [info script]]] load.tcl]

read_db [file join $build_dir 3_pdn.odb]
set_dont_use $dont_use_cells
read_constraints [file join $project_root constraints flow.sdc]
source [file join $platform_dir setRC.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan_replace fails on ASAP7, so each flop is rebuilt as its scan twin (SDFH has QN only, like DFFHQN)
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    error "scan: [$inst getName] is a [$master getName], which has no scan twin here"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  lappend flops $flop
}
global_connect
puts "scan: [llength $flops] flops replaced by their scan twins"

# a first placement gives the flops their places for stitching
global_placement -density 0.60

# clock of each flop, and the net that clocks it (the root or a clock gate's output)
proc clock_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by a $master"
    }
  }
}
set clock_of_flop {}
set group_flops {}
foreach flop $flops {
  set clock_net [[$flop findITerm CLK] getNet]
  dict set clock_of_flop $flop [clock_of $clock_net]
  dict lappend group_flops [list [clock_of $clock_net] [$clock_net getName]] $flop
}

# serpentine order: rows of the given pitch, alternately west to east and east to west
set core_width [[$block getCoreArea] dx]
proc serpentine {x y pitch} {
  global dbu core_width
  set row [expr {int($y / ($pitch * $dbu))}]
  if {$row % 2} {
    set x [expr {$core_width - $x}]
  }
  return [expr {$row * 1e9 + $x}]
}
proc location {inst} {
  return [$inst getLocation]
}

# clock-gate groups ordered by their centre, flops inside a group by location
set ordered [dict create]
set group_keys {}
dict for {group members} $group_flops {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    lassign [location $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  lappend group_keys [list [serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}] 20.0] $group]
}
foreach entry [lsort -real -index 0 $group_keys] {
  set group [lindex $entry 1]
  set clock [lindex $group 0]
  set keyed {}
  foreach flop [dict get $group_flops $group] {
    lassign [location $flop] x y
    lappend keyed [list [serpentine $x $y 4.32] $flop]
  }
  foreach pair [lsort -real -index 0 $keyed] {
    dict lappend ordered $clock [lindex $pair 1]
  }
}
if {[lsort [dict keys $ordered]] ne {clk reg_clk}} {
  error "scan: flops are clocked from [dict keys $ordered], not from clk and reg_clk"
}

# a synchronizer's second stage follows its first stage; it is found by its D pin, which the first
# stage drives directly or through one inverter
proc second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  error "scan: no second stage for [$flop getName]"
}
proc follow_synchronizers {flops} {
  foreach flop $flops {
    if {![string match *sync_stage1_q* [$flop getName]]} continue
    set second [second_stage $flop]
    set flops [lsearch -all -inline -not -exact $flops $second]
    set flops [linsert $flops [expr {[lsearch -exact $flops $flop] + 1}] $second]
  }
  return $flops
}

# chains 0 to 14 share the clk flops within one flop of each other, chain 15 holds the reg_clk flops
set clk_flops [follow_synchronizers [dict get $ordered clk]]
set chains {}
set start 0
set total [llength $clk_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  set end [expr {($chain + 1) * $total / 15}]
  lappend chains [lrange $clk_flops $start [expr {$end - 1}]]
  set start $end
}
lappend chains [follow_synchronizers [dict get $ordered reg_clk]]

# no chain ends on a synchronizer's first stage: its last two flops change places
set fixed {}
foreach members $chains {
  if {[string match *sync_stage1_q* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend fixed $members
}
set chains $fixed

# stitch: scan_in, QN to SI along the chain, last QN to scan_out
set chain_file [open [file join $build_dir 4_scan_chains.txt] w]
set chain_index 0
foreach members $chains {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: the design has no scan_in\[$chain_index\] or scan_out\[$chain_index\] port"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous
  }
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $chain_file "$chain_index [$flop getName]"
  }

  # the RTL ties scan_out low; the tie goes once nothing else uses it
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
  }
  incr chain_index
}
close $chain_file

# every scan flop is on exactly one chain of one clock
set report [open [file join $report_dir 4_scan.txt] w]
set seen {}
set chain_index 0
foreach members $chains {
  set clocks [lsort -unique [lmap flop $members {dict get $clock_of_flop $flop}]]
  if {[llength $clocks] != 1} {
    error "scan: chain $chain_index mixes clocks $clocks"
  }
  foreach flop $members {
    if {[dict exists $seen $flop]} {
      error "scan: [$flop getName] is on two chains"
    }
    dict set seen $flop $chain_index
  }
  puts $report [format "chain %2d  %-7s %5d flops  last %s" $chain_index $clocks [llength $members] [[lindex $members end] getName]]
  incr chain_index
}
if {[dict size $seen] != [llength $flops]} {
  error "scan: [expr {[llength $flops] - [dict size $seen]}] flops are on no chain"
}
close $report
puts [exec cat [file join $report_dir 4_scan.txt]]

write_db [file join $build_dir 4_scan.odb]
