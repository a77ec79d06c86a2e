set project_root [file dirname [file dirname [file normalize [info script]]]]
set placed_db $::env(FLOW_CHECK_DB)
set start_db [file join [file dirname $placed_db] 5_1_global_place.odb]
if {[info exists ::env(FLOW_START_DB)]} {
  set start_db $::env(FLOW_START_DB)
}
foreach path [list $placed_db $start_db [file join $project_root flow config.mk]] {
  if {![file readable $path]} {
    error "check_floorplan: cannot read $path"
  }
}
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc judge {ok item detail} {
  global failures
  if {$ok} {
    puts [format "ok    %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - 1.4) <= 0.03}] outline [format "core %.2f x %.2f um, %.3f:1, long east to west" $core_width $core_height $aspect]
set start_utilization [odb::dbDoubleProperty_find $block start_utilization]
if {$start_utilization eq "NULL"} {
  judge 0 start_utilization "the floorplan recorded no starting utilization"
} else {
  set value [$start_utilization getValue]
  judge [expr {abs($value - 0.52) <= 0.01}] start_utilization [format "%.1f%% with scan flops, target 52%%" [expr {100 * $value}]]
}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
judge [expr {$placed_utilization <= 0.62}] utilization [format "%.1f%% placed (cells, taps and macros over the core), at most 62%%" [expr {100 * $placed_utilization}]]

# macros: eight, one row, bank b from west to east, A mirrored and B upright with pins facing the channel
set by_position {}
foreach inst $macros {
  set name [plain [$inst getName]]
  if {![regexp {gen_bank\[(\d+)\]\.u_bank/u_sram_([ab])/} $name -> bank side]} {
    judge 0 macro_names "$name belongs to no bank"
    continue
  }
  dict set by_position $bank $side $inst
}
judge [expr {[llength $macros] == 8 && [dict size $by_position] == 4}] macro_count "[llength $macros] macros in [dict size $by_position] banks"
set rows_y {}
set previous_east ""
set gaps {}
set channels {}
for {set bank 0} {$bank < 4} {incr bank} {
  if {![dict exists $by_position $bank a] || ![dict exists $by_position $bank b]} continue
  set a [dict get $by_position $bank a]
  set b [dict get $by_position $bank b]
  judge [expr {[$a getOrient] eq "MY" && [$b getOrient] eq "R0"}] orientation_bank$bank "A [$a getOrient], B [$b getOrient] (want MY and R0)"
  judge [expr {[$a getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [$b getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] fixed_bank$bank "[$a getPlacementStatus] [$b getPlacementStatus]"
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  lappend rows_y [$box_a yMin] [$box_b yMin]
  lappend channels [um [expr {[$box_b xMin] - [$box_a xMax]}]]
  if {$previous_east ne ""} {
    lappend gaps [um [expr {[$box_a xMin] - $previous_east}]]
  }
  set previous_east [$box_b xMax]

  # pins of both macros sit on the channel side
  foreach {inst side} [list $a xMax $b xMin] {
    set pin [[$inst findITerm "rd_out\[0\]"] getBBox]
    set edge [[$inst getBBox] $side]
    judge [expr {abs([$pin $side] - $edge) <= 1}] pins_facing_channel "bank $bank [plain [$inst getName]] pin edge at [um [$pin $side]], macro edge at [um $edge]"
  }
}
judge [expr {[llength [lsort -unique $rows_y]] == 1}] macro_row "macros share one row at y [um [lindex $rows_y 0]]"
judge [expr {[llength $channels] == 4 && [tcl::mathfunc::min {*}$channels] >= 13.9 && [tcl::mathfunc::max {*}$channels] <= 14.5}] channels "[join [lmap c $channels {format %.2f $c}] {, }] um"
judge [expr {[llength $gaps] == 3 && [tcl::mathfunc::min {*}$gaps] >= 4.0 && [tcl::mathfunc::max {*}$gaps] <= 4.5}] bank_gaps "[join [lmap g $gaps {format %.2f $g}] {, }] um"
if {[dict exists $by_position 0 a] && [dict exists $by_position 3 b]} {
  set west [um [expr {[[[dict get $by_position 0 a] getBBox] xMin] - [$core xMin]}]]
  set east [um [expr {[$core xMax] - [[[dict get $by_position 3 b] getBBox] xMax]}]]
  judge [expr {$west >= 12 && $east >= 12}] bus_columns [format "west %.2f um, east %.2f um, at least 12" $west $east]
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    judge 0 macro_inside "[plain [$inst getName]] outside the core"
  }
}

# keep-outs: no cell within 2 um of a macro
set halo [expr {2 * $dbu - 1}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      set example [plain [$inst getName]]
    }
  }
}
judge [expr {$intruders == 0}] keepouts "$intruders cells within 2 um of a macro $example"

# band densities from the macro row: cell area over row area, at the start and as placed
proc band_densities {block macros} {
  global dbu
  set low [tcl::mathfunc::min {*}[lmap m $macros {[$m getBBox] yMin}]]
  set high [tcl::mathfunc::max {*}[lmap m $macros {[$m getBBox] yMax}]]
  set core [$block getCoreArea]
  set bands [list south [$core yMin] $low macro $low $high north $high [$core yMax]]
  set densities {}
  foreach {band bottom top} $bands {
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle >= $bottom && $middle < $top} {
        set used [expr {$used + double([$box getDX]) * [$box getDY]}]
      }
    }
    dict set densities $band [expr {$row_area > 0 ? $used / $row_area : 1.0}]
  }
  return $densities
}
set start_database [odb::dbDatabase_create]
odb::read_db $start_database $start_db
set start_block [[$start_database getChip] getBlock]
set start_macros [lmap inst [$start_block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
dict for {band density} [band_densities $start_block $start_macros] {
  judge [expr {$density <= 0.60}] start_density_$band [format "%.1f%% after global placement, at most 60%%" [expr {100 * $density}]]
}
dict for {band density} [band_densities $block $macros] {
  judge [expr {$density <= 0.70}] placed_density_$band [format "%.1f%% after repair, at most 70%%" [expr {100 * $density}]]
}

# pins by interface on their edges, engine port 0 at the west
set die [$block getDieArea]
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
set port_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  switch -glob -- $name {
    eng_* { set want south }
    bus_in_* { set want west }
    bus_out_* { set want east }
    default { set want north }
  }
  set edge [pin_edge $bterm]
  if {$edge ne $want} {
    lappend misplaced "$name on $edge"
  }
  if {[regexp {^eng_req_va\[(\d+)\]$} $name -> bit]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict lappend port_x [expr {$bit / 44}] [$box xMin]
  }
}
judge [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
set ordered 1
for {set port 1} {$port < 8} {incr port} {
  if {![dict exists $port_x $port] || [tcl::mathfunc::min {*}[dict get $port_x $port]] <= [tcl::mathfunc::max {*}[dict get $port_x [expr {$port - 1}]]]} {
    set ordered 0
  }
}
judge $ordered engine_order "engine ports 0 to 7 from west to east"

# routing layers: signal pins at most M7, supply pins on M9, and the flow's settings
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} { lappend high_pins "[$bterm getName] on $layer" }
      } elseif {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
judge [expr {[llength $high_pins] == 0}] pin_layers "signal pins on M7 or below, supply pins on M9 [lrange $high_pins 0 4]"
set signal_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
    if {[[$decoder getLayer] getRoutingLevel] > 7} {
      lappend signal_wires [$net getName]
      break
    }
  }
}
judge [expr {[llength $signal_wires] == 0}] signal_wires "[llength $signal_wires] signal nets above M7"
set channel [open [file join $project_root flow config.mk]]
set config [read $channel]
close $channel
judge [expr {[regexp -line {^export MAX_ROUTING_LAYER = M7$} $config] && [regexp -line {^export MIN_ROUTING_LAYER = M2$} $config]}] routing_settings "flow/config.mk routes signals from M2 to M7"

# scan chains: traced from scan_in through buffers to scan_out, on one clock each, balanced
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# keep the port found for each net, because scan_en and clk each reach thousands of flops, and walking
# every pin of such a net once per flop took about 15 minutes
set port_of_net {}
proc driving_port {net} {
  global port_of_net
  set walked {}
  while {1} {
    set id [$net getId]
    if {[dict exists $port_of_net $id]} {
      set port [dict get $port_of_net $id]
      break
    }
    lappend walked $id
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
        break
      }
    }
    if {$port ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  foreach id $walked {
    dict set port_of_net $id $port
  }
  return $port
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$scan_in getNet]
  set count 0
  set clocks {}
  set last ""
  while {1} {
    set next {}
    set reached_out 0
    foreach load [loads_through_buffers $net] {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} { set reached_out 1 }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 0} {
      if {!$reached_out} { lappend chain_faults "chain $chain stops after $count flops" }
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks after $count flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict get $scan_flops $flop]} {
      lappend chain_faults "chain $chain loops at [plain [$flop getName]]"
      break
    }
    dict set scan_flops $flop 1
    incr count
    dict set clocks [driving_port [[$flop findITerm CLK] getNet]] 1
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $count
  set expected [expr {$chain < 15 ? "clk" : "reg_clk"}]
  if {[dict keys $clocks] ne $expected} {
    lappend chain_faults "chain $chain on [dict keys $clocks], want $expected"
  }
  if {$last ne "" && [string match *sync_stage1_q* [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [plain [$last getName]]"
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set bad_enable 0
dict for {flop seen} $scan_flops {
  if {[driving_port [[$flop findITerm SE] getNet]] ne "scan_en"} { incr bad_enable }
}
judge [expr {[llength $lengths] == 16 && [llength $chain_faults] == 0}] chains "[llength $lengths] chains [lrange $chain_faults 0 3]"
set fabric [lrange $lengths 0 14]
judge [expr {[llength $fabric] == 15 && [tcl::mathfunc::max {*}$fabric] - [tcl::mathfunc::min {*}$fabric] <= 1}] chain_balance "chains 0 to 14: [tcl::mathfunc::min {*}$fabric] to [tcl::mathfunc::max {*}$fabric] flops, chain 15: [lindex $lengths 15]"
judge [expr {$unchained == 0}] chain_coverage "$unchained of [dict size $scan_flops] scan flops on no chain"
judge [expr {$bad_enable == 0}] scan_enable "$bad_enable scan flops whose SE is not driven from scan_en"
set plain_flops [llength [lmap inst [$block getInsts] {expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? $inst : [continue]}}]]
judge [expr {$plain_flops == 0}] full_scan "$plain_flops flops without scan"

if {$failures} {
  puts "check_floorplan: FAIL, $failures items ($placed_db)"
  exit 1
}
puts "check_floorplan: PASS ($placed_db)"
