# The LVT cells of the worst hold path at FF on the routed block go to SLVT: the launch flop and every cell of the
# data path after it, so the data arrives earlier, while the clock paths stay as they are. The ECO stage's hold
# judgement must pass the block before the swaps and fail on that endpoint after them, with the cells named as
# changed. Then flops that only load the endpoint's capture clock net go to SLVT, and the judgement must fail again.
# Nothing is written.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]
source [file join $project_root flow timing.tcl]
source [file join $project_root scripts hold_check.tcl]

read_db [file join $build_dir 8_route.odb]
read_wire_rc
read_timing [list read_extracted [file join $build_dir 8_route.spef]]

set hold_floor 5.0
set hold_tolerance 0.5
set reference [hold_reference $hold_floor $hold_tolerance]
puts "eco-hold-fails: endpoints under [expr {$hold_floor + $hold_tolerance}] ps before the swaps:\
  [dict size [dict get $reference ss]] at SS, [dict size [dict get $reference ff]] at FF"

lassign [hold_judgement $reference $hold_floor $hold_tolerance {} {}] failures
if {[llength $failures]} {
  error "eco-hold-fails: the judgement fails the unchanged block: [format_failures $failures]"
}

# the launch flop and the data path after it (a path lists its pins from the endpoint back to the clock source)
set path_end [lindex [find_timing_paths -path_delay min -scenes ff -group_path_count 1 -endpoint_path_count 1] 0]
set endpoint [get_full_name [get_property $path_end endpoint]]
set slack [sta::time_sta_ui [$path_end slack]]
set launch [[sta::sta_to_db_pin [get_property $path_end startpoint]] getInst]
set capture [[sta::sta_to_db_pin [get_property $path_end endpoint]] getInst]
set cells {}
foreach pin [[$path_end path] pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} continue
  if {[$db_pin getInst] eq $launch} break
  if {[$db_pin isOutputSignal] && [lsearch -exact $cells [$db_pin getInst]] < 0} {
    lappend cells [$db_pin getInst]
  }
}
lappend cells $launch
set swapped {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} continue
  set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  lappend swapped [$inst getName]
}
if {![llength $swapped]} {
  error "eco-hold-fails: no LVT cell on the worst hold path to $endpoint"
}
set after [dict get [hold_endpoints $hold_floor ff] $endpoint]
puts [format "eco-hold-fails: %d cells swapped on the path to %s, hold at FF %.2f -> %.2f ps" \
  [llength $swapped] $endpoint $slack $after]

lassign [hold_judgement $reference $hold_floor $hold_tolerance $swapped {}] failures
puts "eco-hold-fails: with the cells named as changed, [llength $failures] endpoints fail: [format_failures $failures]"
set named 0
foreach failure $failures {
  lassign $failure failed_scene failed_pin was now kind
  if {$failed_scene eq "ff" && $failed_pin eq $endpoint && $kind eq "changed"} {
    set named 1
  }
}
if {!$named} {
  error "eco-hold-fails: the judgement passes a swap that costs $endpoint [format %.2f [expr {$slack - $after}]] ps"
}

# The path's cells go back to LVT, and the other LVT flops on the endpoint's capture clock net go to SLVT. None of
# them lies on its paths, but they load the clock net, so the capture edge comes later.
foreach name $swapped {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster [string range [[$inst getMaster] getName] 0 end-2]L]
}
set loads {}
foreach iterm [[[$capture findITerm CLK] getNet] getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$inst eq $capture || ![$iterm isInputSignal] || ![string match *_ASAP7_75t_L $master]} continue
  set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  lappend loads [$inst getName]
}
set after [dict get [hold_endpoints $hold_floor ff] $endpoint]
puts [format "eco-hold-fails: path cells back to LVT, %d flops on the capture clock net swapped, hold at FF %.3f -> %.3f ps" \
  [llength $loads] $slack $after]
lassign [hold_judgement $reference $hold_floor $hold_tolerance $loads {}] failures
puts "eco-hold-fails: with the clock net's loads named as changed, [llength $failures] endpoints fail: [format_failures $failures]"
set named 0
foreach failure $failures {
  lassign $failure failed_scene failed_pin was now kind
  if {$failed_pin eq $endpoint && $kind eq "changed"} {
    set named 1
  }
}
if {$after < $slack - 0.01 && !$named} {
  error "eco-hold-fails: the judgement passes loads on the capture clock net that cost $endpoint hold"
}

# the same flops unnamed fail only by the tolerance
lassign [hold_judgement $reference $hold_floor $hold_tolerance {} {}] failures untouched_loss
puts [format "eco-hold-fails: with nothing named, %d endpoints fail, largest loss %.2f ps against %.2f ps" \
  [llength $failures] $untouched_loss $hold_tolerance]
if {([llength $failures] > 0) != ($untouched_loss > $hold_tolerance)} {
  error "eco-hold-fails: the tolerance is not applied to endpoints outside the change"
}
puts "eco-hold-fails: the judgement rejects the swaps, as it should"
