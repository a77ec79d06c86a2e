source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]

read_db [file join $build_dir 5_place.odb]
set_dont_use $dont_use_cells
read_wire_rc

# the builder needs the clocks alone; the SDC is read once, after the tree, because OpenSTA cannot
# replace an input delay that counts from a reference pin (a second read left hold checks of -61 ns)
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# The tree is built and aligned on the M5 estimate, where its trunks are routed. The fitted clock value of
# flow/rc.tcl (47 ohm/um) is an average over leaf nets on M2 to M4 and trunks on M5 to M7, and on the long trunks
# it gave a tree spread from 423 to 645 ps at SS (run10); on M5 the port registers came within 28 ps of the mean.
# On M4 the router took the trunks around the memory row, whose blockage covers M1 to M4, and doubled their length.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# the memories leave the net while the tree is built: on the builder's tree their clock came at or after that of
# their input registers, and their 50 ps hold then took 6,175 delay cells
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
foreach pin $memory_pins {
  disconnect_pin [get_nets -of_objects $pin] $pin
}

# clock gates beside the registers that they feed
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "cts: clock gate [$inst getName] drives no placed register"
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
detailed_placement

# One tree for each clock. With insertion delays the builder hangs the clock gates on a tree of their own beside
# the registers' tree, both straight from the port (release 1.1: 9,104 gated registers at 443 ps and 6,607 free ones
# at 429 ps, with no common cell). Without them gates, registers and memories share one trunk, and the gates are
# lifted up it below. The non-default rule is left off because repair after the tree stops with ODB-0445 when
# the root nets carry one.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -no_insertion_delay \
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

# The builder puts its root at the centre of the sinks, so the clk port drove 160 um of wire. One root cell stands
# at each clock port instead, and every branch of that clock shares it.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach port {clk reg_clk} {
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  if {[$port_box yMax] >= [$die yMax]} {
    set y [expr {$y - 2.0}]
  } elseif {[$port_box yMin] <= [$die yMin]} {
    set y [expr {$y + 2.0}]
  } elseif {[$port_box xMin] <= [$die xMin]} {
    set x [expr {$x + 2.0}]
  } else {
    set x [expr {$x - 2.0}]
  }
  insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name clkbuf_root_$port -net_name clknet_root_$port
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "cts: the $port port drives [llength $loads] cells after its root cell went in"
  }
  [[[[lindex $loads 0] getInst] findITerm Y] getNet] setSigType CLOCK
}
detailed_placement
set_propagated_clock [all_clocks]

# Each gate's registers come one gate and two buffer levels after the free registers beside them. A gate is
# lifted to the trunk net whose arrival is the free registers' mean less its own delay. Three gates or more on one
# net get a buffer of their own beside them, fed from one level higher, so that the trunk carries no long wires.
estimate_parasitics -placement
lift_clock_gates ss 3
estimate_parasitics -placement
raise_gate_feeds ss 25.0 3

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
    if {[llength $driver] != 1} {
      error "cts: the clock above [get_full_name $memory] reaches $net, which no cell drives"
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      error "cts: the clock above [get_full_name $memory] passes [get_full_name $cell], not a buffer"
    }
    if {[clock_arrival $driver ff] <= $target} break
    set upper [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {![llength [get_pins -quiet -of_objects $upper -filter "direction == output"]]} break
    set net [get_full_name $upper]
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

# the lead is counted at the memory's own clock pin: a memory whose pin comes less than memory_lead ahead of its
# input registers' mean at FF takes its buffer's input from one level higher, for at most four rounds
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set raised 0
  foreach pin $memory_pins {
    set memory [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $memory -filter "direction == input && name != clk"]
    set times {}
    foreach register [clock_pins_of [get_fanin -to $inputs -startpoints_only -only_cells -flat]] {
      lappend times [clock_arrival $register ff]
    }
    set lead [expr {[lindex [statistics $times] 0] - [clock_arrival $pin ff]}]
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [[sta::sta_to_db_inst $memory] getName]]
    set input [[$block findInst clkbuf_memory_$name] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    puts [format "cts: %s clock %.1f ps ahead of its input registers at FF" [get_full_name $memory] $lead]
    if {$lead >= $memory_lead || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[$upper getFirstOutput] eq "NULL"} continue
    $input disconnect
    $input connect $upper
    incr raised
  }
  if {!$raised} break
}

# leaf nets to the mean of every register at SS
align_clock_leaves ss 15.0 3

# gates still more than 10 ps early get delay buffers ahead of them
balance_clock_gates {estimate_parasitics -placement} ss 10.0 8
detailed_placement

# clock buffers that the retaps left idle go, and every cell of the tree is marked as the clock stage's
puts "cts: [remove_idle_clock_buffers] idle clock buffers removed"
detailed_placement
puts "cts: [mark_clock_cells] clock network cells marked"

# no later repair may buffer the clock network
set clock_nets 0
foreach cell [clock_network_cells] {
  foreach iterm [$cell getITerms] {
    if {[[$iterm getMTerm] getName] in {A Y CLK GCLK} && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr clock_nets
    }
  }
}
foreach port {clk reg_clk} {
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}
puts "cts: $clock_nets clock net pins held from repair"
check_clock_cells

# the SDC, with port delays counting from the mean arrival of the built tree
read_timing {estimate_parasitics -placement}

set timing [file join $report_dir 6_cts_timing.rpt]
report_timing_summary "after the tree, before repair" $timing w

# setup and hold at both corners, hold with a margin for the extracted parasitics and flat timing
repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
detailed_placement
global_connect

check_clock_cells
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
