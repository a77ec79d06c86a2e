foreach name {VIEWS_BUILD READBACK_STEP TECH_BUILD FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "views-readback: $name is not set"
    exit 1
  }
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set view_dir [file normalize $::env(VIEWS_BUILD)]
set step $::env(READBACK_STEP)
set work_dir [file join $view_dir readback]
file mkdir $work_dir
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures step
  if {$failures} {
    puts "views-readback $step: FAIL"
    exit 1
  }
  puts "views-readback $step: PASS"
  exit 0
}

# a missing or unreadable view ends the step at once
proc view {name} {
  global view_dir
  set path [file join $view_dir $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name is missing or empty in $view_dir"
    finish
  }
  return $path
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# block ports bit by bit, from the netlist's own declarations
proc block_ports {netlist} {
  set text [read_text $netlist]
  if {[regexp -all -line {^module } $text] != 1 || ![regexp -line {^module pokhara_tlb } $text]} {
    fail "$netlist does not hold exactly one module, pokhara_tlb"
    finish
  }
  set ports {}
  foreach {match direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports $name\[$bit\] $direction
    }
  }
  if {![dict size $ports]} {
    fail "no port declarations found in $netlist"
    finish
  }
  return $ports
}

proc instance_count {netlist} {
  return [regexp -all -line {^ [A-Za-z_]\w* (?:\\\S+ |[A-Za-z_][\w$]*) \(} [read_text $netlist]]
}

# standard cells of one corner and the memories, which have one view for every corner
proc read_cell_libraries {corner} {
  global platform_dir memory_libs
  foreach flavor {LVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
      foreach lib [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] {
        read_liberty $lib
      }
    }
  }
  foreach lib $memory_libs {
    read_liberty $lib
  }
}

source [file join [file normalize $::env(TECH_BUILD)] memories.tcl]
set netlist [view pokhara_tlb.v]
set ports [block_ports $netlist]
set corners {SS TT FF}

# abstract and Liberty: a generated top instantiates the block, and every pin must be found in the LEF,
# in each corner's Liberty and on the linked instance with the netlist's direction
if {$step eq "abstract"} {
  set lef [view pokhara_tlb.lef]
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  if {[catch {read_lef $lef} message]} {
    fail "LEF: pokhara_tlb.lef cannot be read: $message"
    finish
  }
  set master [[ord::get_db] findMaster pokhara_tlb]
  if {$master eq "NULL"} {
    fail "LEF: pokhara_tlb.lef has no macro pokhara_tlb"
    finish
  }
  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set missing 0
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
      fail "LEF: pin $name is missing"
      incr missing
    } elseif {[dict get $lef_pins $name] ne $direction} {
      fail "LEF: pin $name is [dict get $lef_pins $name], the netlist has $direction"
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $ports $name]} {
      fail "LEF: pin $name is not a port of the netlist"
    }
  }
  puts "LEF: [dict size $lef_pins] signal pins, [$master getWidth] x [$master getHeight] dbu, $missing of [dict size $ports] ports missing"

  define_corners {*}$corners
  foreach corner $corners {
    set lib [view pokhara_tlb_$corner.lib]
    if {[catch {read_liberty -corner $corner $lib} message]} {
      fail "Liberty $corner: pokhara_tlb_$corner.lib cannot be read: $message"
      finish
    }
    set library [sta::find_liberty pokhara_tlb_$corner]
    if {$library eq "NULL" || [set cell [$library find_liberty_cell pokhara_tlb]] eq "NULL"} {
      fail "Liberty $corner: pokhara_tlb_$corner.lib has no cell pokhara_tlb in library pokhara_tlb_$corner"
      finish
    }
    set missing 0
    dict for {name direction} $ports {
      set port [$cell find_liberty_port $name]
      if {$port eq "NULL"} {
        fail "Liberty $corner: pin $name is missing"
        incr missing
      } elseif {[sta::liberty_port_direction $port] ne $direction} {
        fail "Liberty $corner: pin $name is [sta::liberty_port_direction $port], the netlist has $direction"
      }
    }
    puts "Liberty $corner: $missing of [dict size $ports] ports missing"
  }

  # generated top with the block's own port names
  set top [file join $work_dir pokhara_tlb_top.v]
  set channel [open $top w]
  set names [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]]
  puts $channel "module pokhara_tlb_top ([join $names {, }]);"
  set text [read_text $netlist]
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  pokhara_tlb u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel

  read_verilog $top
  if {[catch {link_design pokhara_tlb_top} message]} {
    fail "the generated top does not link: $message"
    finish
  }
  set missing 0
  dict for {name direction} $ports {
    set pin [get_pins -quiet u_block/$name]
    if {![llength $pin]} {
      fail "linked block: pin $name is missing"
      incr missing
    } elseif {[get_property $pin direction] ne $direction} {
      fail "linked block: pin $name is [get_property $pin direction], the netlist has $direction"
    }
  }
  puts "linked block: $missing of [dict size $ports] ports missing"

  # paths through the block's arcs at each corner, with every port timed to its own clock and the model's
  # clock-tree arcs counted
  set_cmd_units -time ns
  create_clock -name clk -period 1.25 [get_ports clk]
  create_clock -name reg_clk -period 10 [get_ports reg_clk]
  set_propagated_clock [all_clocks]
  set register_ports [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* scan_in[15] scan_out[15] reg_rst_n}]
  set fabric_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk reg_clk} && $port ni $register_ports} {
      lappend fabric_inputs $port
    }
  }
  set fabric_outputs {}
  foreach port [all_outputs] {
    if {$port ni $register_ports} {
      lappend fabric_outputs $port
    }
  }
  set_input_delay 0 -clock clk $fabric_inputs
  set_output_delay 0 -clock clk $fabric_outputs
  set_input_delay 0 -clock reg_clk [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_output_delay 0 -clock reg_clk [get_ports {reg_ack reg_rdata*}]

  set arrivals {}
  foreach corner $corners {
    foreach {kind option ends_at} [list "clock to output" -to $fabric_outputs "input to setup" -from $fabric_inputs] {
      set ends [find_timing_paths -corner $corner -path_delay max -group_path_count 1 $option $ends_at]
      if {![llength $ends]} {
        fail "Liberty $corner: no $kind path through the block"
        continue
      }
      set end [lindex $ends 0]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts [format "Liberty %s: %s path %s to %s, arrival %.3f ns, slack %.3f ns" $corner $kind \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        $arrival [get_property $end slack]]
      if {$kind eq "clock to output"} {
        lappend arrivals $arrival
      }
    }
    report_checks -corner $corner -path_delay max -to $fabric_outputs -format full_clock_expanded
  }
  if {[llength $arrivals] == 3 && !([lindex $arrivals 0] > [lindex $arrivals 1] && [lindex $arrivals 1] > [lindex $arrivals 2])} {
    fail "Liberty: the worst clock-to-output arrivals are not slowest at SS and fastest at FF ([join $arrivals {, }] ns)"
  }
  finish
}

# netlist with fill and tap cells: links against the cell LEFs, and holds the timing netlist plus the
# physical-only cells
if {$step eq "netlist"} {
  set physical [view pokhara_tlb_physical.v]
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach flavor {L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach lef $memory_lefs {
    read_lef $lef
  }
  if {[catch {read_verilog $physical} message] || [catch {link_design pokhara_tlb} message]} {
    fail "pokhara_tlb_physical.v does not read and link: $message"
    finish
  }
  set counts [dict create CORE_SPACER 0 CORE_WELLTAP 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    dict incr counts [expr {$type in {CORE_SPACER CORE_WELLTAP} ? $type : "other"}]
  }
  set logical [instance_count $netlist]
  puts "physical netlist: [dict get $counts other] cells with a function, [dict get $counts CORE_WELLTAP] taps,\
    [dict get $counts CORE_SPACER] fill; pokhara_tlb.v has $logical cells"
  if {[dict get $counts CORE_WELLTAP] == 0} {
    fail "pokhara_tlb_physical.v holds no tap cell"
  }
  if {[dict get $counts other] != $logical} {
    fail "pokhara_tlb_physical.v has [dict get $counts other] cells with a function, pokhara_tlb.v has $logical"
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set physical_ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  dict for {name direction} $ports {
    if {![dict exists $physical_ports $name] || [dict get $physical_ports $name] ne $direction} {
      fail "pokhara_tlb_physical.v: port $name is missing or not an $direction"
    }
  }
  finish
}

# GDS: one top cell of the outline that the LEF gives, with the memories as placed
if {$step eq "gds"} {
  set gds [view pokhara_tlb.gds]
  set lef [view pokhara_tlb.lef]
  if {![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} [read_text $lef] -> width height]} {
    fail "pokhara_tlb.lef gives no SIZE"
    finish
  }
  set memories [regexp -all -line {^ fakeram_256x128 } [read_text $netlist]]
  set script [file join $work_dir gds_check.py]
  set channel [open $script w]
  puts $channel {import pya
layout = pya.Layout()
layout.read(gds_file)
print("top cells " + " ".join(cell.name for cell in layout.top_cells()))
top = layout.top_cell()
box = top.dbbox()
print("outline %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
print("memories %d" % sum(1 for inst in top.each_inst() if inst.cell.name == "fakeram_256x128"))
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
print("empty cells %d %s" % (len(empty), " ".join(empty[:10])))}
  close $channel
  if {[catch {exec klayout -b -rd gds_file=$gds -r $script 2>@1} output]} {
    fail "GDS: pokhara_tlb.gds cannot be read: [lindex [split $output \n] end]"
    finish
  }
  puts $output
  if {![regexp -line {^top cells (.*)$} $output -> tops] || $tops ne "pokhara_tlb"} {
    fail "GDS: the top cells are '[expr {[info exists tops] ? $tops : {}}]', not pokhara_tlb alone"
  }
  if {[regexp -line {^outline (\S+) (\S+) (\S+) (\S+)$} $output -> left bottom right top]} {
    if {$left < -0.001 || $bottom < -0.001 || $right > $width + 0.001 || $top > $height + 0.001
        || $right - $left < $width - 1.0 || $top - $bottom < $height - 1.0} {
      fail "GDS: the layout spans $left $bottom $right $top, the LEF outline is 0 0 $width $height"
    }
  } else {
    fail "GDS: no outline read"
  }
  if {![regexp -line {^memories (\d+)$} $output -> placed] || $placed != $memories} {
    fail "GDS: [expr {[info exists placed] ? $placed : 0}] memory instances, the netlist has $memories"
  }
  if {![regexp -line {^empty cells 0 } $output]} {
    fail "GDS: cells without layout: [lindex [regexp -inline -line {^empty cells (.*)$} $output] 1]"
  }
  finish
}

# one corner's parasitics and constraints on the timing netlist
if {$step ni $corners} {
  puts "views-readback: READBACK_STEP is $step, not abstract, netlist, gds, SS, TT or FF"
  exit 1
}
set corner $step
set spef [view pokhara_tlb_$corner.spef]
set sdc [view pokhara_tlb_$corner.sdc]
read_cell_libraries $corner
read_verilog $netlist
if {[catch {link_design pokhara_tlb} message]} {
  fail "pokhara_tlb.v does not link: $message"
  finish
}
if {[catch {read_spef $spef} message]} {
  fail "SPEF $corner: pokhara_tlb_$corner.spef cannot be read: $message"
  finish
}

# every driven net carries parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "SPEF $corner: no annotation report"
  finish
}

# a driver whose net reaches nothing has no wire, so the SPEF rightly leaves it out (unread address bits,
# unused outputs); the report escapes hierarchy characters that the object names do not
set unloaded [dict create]
foreach net [get_nets *] {
  set ends [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  if {[llength $ends] == 1} {
    dict set unloaded [string map {\\ {}} [get_full_name [lindex $ends 0]]] 1
  }
}
set missing {}
set listed 0
set netless 0
set inside 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set inside 1
  } elseif {[regexp {^Found} $line]} {
    set inside 0
  } elseif {$inside && [string trim $line] ne ""} {
    incr listed
    set name [string map {\\ {}} [string trim $line]]
    if {[dict exists $unloaded $name]} continue
    # an output left without any net (the clock tree's dummy loads, clkload*, drive nothing) has no wire either
    # (OpenSTA gives NULL as the net of such a pin)
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "output"
        && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
      incr netless
      continue
    }
    lappend missing [string trim $line]
  }
}
set unloaded_count [expr {$listed - [llength $missing]}]
set channel [open [file join $work_dir unannotated_$corner.txt] w]
puts $channel $annotation
close $channel
puts "SPEF $corner: [llength [get_nets *]] nets, $unannotated drivers unannotated ($unloaded_count without a load, $netless of them outputs without a net), $partial partially"
if {[llength $missing] || $partial || $listed != $unannotated} {
  fail "SPEF $corner: [llength $missing] drivers with loads unannotated ([join [lrange $missing 0 4] {, }]),\
    $partial partially annotated"
}

if {[catch {read_sdc $sdc} message]} {
  fail "SDC $corner: pokhara_tlb_$corner.sdc cannot be read: $message"
  finish
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# which views rest on the memory's typical-only view: the slack above always does, the Liberty model only
# where a pin reaches a memory without a register between
set memory_lib [file tail [lsearch -inline $memory_libs */fakeram_256x128.lib]]
puts "note: the slack of pokhara_tlb_$corner.spef and pokhara_tlb_$corner.sdc includes paths through fakeram_256x128,\
  timed with its typical-only view ($memory_lib) and a 10% derate, so it is an estimate"
set memory_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *]] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend memory_pins $pin
  }
}
set crossing [concat \
  [find_timing_paths -from [all_inputs -no_clocks] -through $memory_pins -unconstrained -group_path_count 1] \
  [find_timing_paths -through $memory_pins -to [all_outputs] -unconstrained -group_path_count 1]]
if {[llength $crossing]} {
  puts "note: pokhara_tlb_$corner.lib rests on the memory's typical-only view too, because a port reaches a memory\
    without a register ([get_full_name [get_property [lindex $crossing 0] startpoint]] to\
    [get_full_name [get_property [lindex $crossing 0] endpoint]])"
} else {
  puts "note: no path joins a port and a memory without a register, so no arc of pokhara_tlb_$corner.lib passes\
    through a memory"
}
finish
