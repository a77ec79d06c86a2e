source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]

read_db [file join $build_dir 5_place.odb]
set_dont_use $dont_use_cells
source [file join $platform_dir setRC.tcl]

# the builder needs the clocks alone; the SDC is read once, after the tree, because OpenSTA cannot
# replace an input delay that counts from a reference pin (a second read left hold checks of -61 ns)
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# the platform's clock wire estimate is 51 ohm/um; the tree is routed on M5 and above at about 19. On M4 the
# router took the trunks around the memory row, whose blockage covers M1 to M4, and doubled their length
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# the memories leave the net while the tree is built: on the builder's tree their clock came at or after that of
# their input registers, and their 50 ps hold then took 6,175 delay cells
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
foreach pin $memory_pins {
  disconnect_pin [get_nets -of_objects $pin] $pin
}

# trees for clk and reg_clk. The non-default rule is left off because repair after the tree stops with
# ODB-0445 when the root nets carry one
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none
detailed_placement

# A branch point that falls on a memory is legalized into the nearest channel, which can be on the far side of
# the memory from the buffer's loads (run4: a buffer 30 to 44 um west of the east bus column's leaf buffers). Such
# a buffer of four loads or more goes to the centre of its loads, when that centre is clear of the memories.
# Trunk buffers and repeaters, with fewer loads, stay where the builder put them on their long wires.
set block [ord::get_db_block]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_boxes [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 4} continue
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$output getAvgXY] found buffer_x buffer_y
  set crossed 0
  set center_clear 1
  foreach box $memory_boxes {
    if {$center_x > [$box xMin] && $center_x < [$box xMax] && $center_y > [$box yMin] && $center_y < [$box yMax]} {
      set center_clear 0
    }
    for {set step 1} {$step < 20} {incr step} {
      set x [expr {$buffer_x + ($center_x - $buffer_x) * $step / 20.0}]
      set y [expr {$buffer_y + ($center_y - $buffer_y) * $step / 20.0}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set crossed 1
      }
    }
  }
  if {!$crossed || !$center_clear} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($center_x - $width / 2)}] [expr {round($center_y - $height / 2)}]
  $inst setPlacementStatus PLACED
  incr moved
  puts [format "cts: %s moved to the centre of its %d loads across a memory, %.1f um" [$inst getName] [llength $xs] \
    [expr {(abs($center_x - $buffer_x) + abs($center_y - $buffer_y)) / double([$block getDbUnitsPerMicron])}]]
}
puts "cts: $moved clock buffers moved to their loads across a memory"
detailed_placement

# registers behind clock gates to the free registers' mean at SS
set_propagated_clock [all_clocks]
balance_clock_gates {estimate_parasitics -placement} ss 10.0 8
detailed_placement

# each memory gets a buffer of its own beside its clock pin, fed from the first net up the tree of its
# input registers that arrives at least memory_lead ahead of their mean at FF, so that the memory captures
# ahead of its inputs and launches its read data early
set memory_lead 60.0
estimate_parasitics -placement
sta::worst_slack_cmd max
set memory_sources {}
foreach pin $memory_pins {
  set memory [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $memory -filter "direction == input && name != clk"]
  set registers [clock_pins_of [get_fanin -to $inputs -startpoints_only -only_cells -flat]]
  set times {}
  set leaf_nets {}
  foreach register $registers {
    set time [clock_arrival $register ff]
    if {$time eq ""} {
      error "cts: no clock arrival at [get_full_name $register]"
    }
    lappend times $time
    dict incr leaf_nets [get_full_name [get_nets -of_objects $register]]
  }
  set target [expr {[lindex [statistics $times] 0] - $memory_lead}]
  set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]
  while {1} {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1 || [clock_arrival $driver ff] <= $target} break
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]]
  }
  lappend memory_sources [sta::sta_to_db_inst $memory] [sta::sta_to_db_net [get_nets $net]]
  puts [format "cts: %s clock from %s, %d input registers, mean %.1f ps at FF" \
    [get_full_name $memory] $net [llength $registers] [lindex [statistics $times] 0]]
}

# the buffers are made in the database, since the parasitic estimate does not follow a pin that moves
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach {memory source} $memory_sources {
  set name [string map {/ _ . _ [ _ ] _ \\ {}} [$memory getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$name]
  set net [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  [$memory findITerm clk] connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
  lassign [[$memory findITerm clk] getAvgXY] found x y
  $buffer setLocation [expr {$x - [$buffer_master getWidth] - 500}] $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# the SDC, with port delays counting from the mean arrival of the built tree
read_timing {estimate_parasitics -placement}

set timing [file join $report_dir 6_cts_timing.rpt]
report_timing_summary "after the tree, before repair" $timing w

# setup and hold at both corners, hold with a margin for the extracted parasitics and flat timing
repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
detailed_placement
global_connect

check_macros
check_placement -verbose -report_file_name [file join $report_dir 6_check_placement.rpt]
check_supply_pins

write_db [file join $build_dir 6_cts.odb]

estimate_parasitics -placement
report_timing_summary "after repair" $timing a
file delete [file join $report_dir 6_clock.rpt]
report_clock_tree [file join $report_dir 6_clock.rpt]
puts [exec cat $timing]
puts [exec cat [file join $report_dir 6_clock.rpt]]
