# The flops that share the capture clock net of the worst hold path at FF go to SLVT. None of them is on a hold path,
# but their clock pins load the net, so the capture edge comes later and the path loses hold. The swap stage's
# judgement must take them back, while a judgement by the swapped cells' own hold paths keeps them.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]
source [file join $project_root flow timing.tcl]
source [file join $project_root scripts hold_check.tcl]

read_db [file join $build_dir 9_eco.odb]
read_wire_rc
read_timing [list read_extracted [file join $build_dir 9_eco.spef]]

set path_end [lindex [find_timing_paths -path_delay min -scenes ff -group_path_count 1 -endpoint_path_count 1] 0]
set endpoint [get_full_name [get_property $path_end endpoint]]
set slack [sta::time_sta_ui [$path_end slack]]
set on_path {}
foreach pin [[$path_end path] pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL"} {
    dict set on_path [[$db_pin getInst] getName] 1
  }
}
set capture [[sta::sta_to_db_pin [get_property $path_end endpoint]] getInst]
set clock_net [[$capture findITerm CLK] getNet]

# the floor is put just above the path's slack, so that any loss of hold on it counts
set floor [expr {$slack + 0.005}]
set reference [hold_endpoints $floor]

set swapped {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $on_path [$inst getName]] || ![string match SDF*_ASAP7_75t_L $master]} continue
  $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  lappend swapped $inst
}
if {![llength $swapped]} {
  error "swap-hold-fails: no LVT flop off the path on [$clock_net getName]"
}
puts [format "swap-hold-fails: %d flops on %s swapped; %s had %.3f ps of hold at FF, floor %.3f ps" \
  [llength $swapped] [$clock_net getName] $endpoint $slack $floor]

# judgement by the swapped cells' own hold paths
set own 0
foreach hold_path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max $floor] {
  foreach pin [[$hold_path path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [lsearch -exact $swapped [$db_pin getInst]] >= 0} {
      incr own
    }
  }
}

# judgement by the full hold analysis
set worse [hold_worsened $reference $floor]
puts "swap-hold-fails: swapped cells on hold paths under the floor: $own"
puts "swap-hold-fails: endpoints worse under the floor: [dict size $worse] ([format_worsened $worse])"
if {$own} {
  error "swap-hold-fails: a swapped flop lies on a hold path, so the bad input does not test the full analysis"
}
if {![dict exists $worse $endpoint]} {
  error "swap-hold-fails: the full hold analysis keeps the swaps, though $endpoint lost hold"
}
puts "swap-hold-fails: the own-path judgement keeps the swaps, the full hold analysis rejects them, as it should"
