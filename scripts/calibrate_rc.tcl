source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]
source [file join $project_root flow timing.tcl]

set step $::env(CALIBRATE_STEP)
set out $::env(CALIBRATE_OUT)
file mkdir $out
foreach name {CALIBRATE_ROUTED CALIBRATE_GROUTE CALIBRATE_SPEF} {
  if {![file exists $::env($name)]} {
    error "calibrate: $name $::env($name) does not exist"
  }
}

# endpoint slacks, setup at SS and hold at FF, every endpoint
proc write_slacks {prefix} {
  report_checks -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 -format end > ${prefix}_setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 -format end > ${prefix}_hold.rpt
}

proc write_summary {title file} {
  set channel [open $file a]
  foreach scene {ss ff} {
    puts $channel [format "%s %s setup %.2f hold %.2f" $title $scene \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
  }
  close $channel
}

# per-net length by layer and via count, global route or detailed route
proc write_lengths {kind file} {
  report_wire_length -net [get_nets *] -file $file -$kind -verbose
  if {![file exists $file] || [file size $file] == 0} {
    error "calibrate: report_wire_length wrote no $file"
  }
}

# pin capacitance of every library pin at SS, for the Elmore delays
proc write_pin_caps {file} {
  set channel [open $file w]
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} continue
      puts $channel "$name [get_name $pin] [get_property $pin capacitance]"
    }
  }
  close $channel
}

set summary [file join $out summary.txt]

if {$step eq "routed"} {
  read_db $::env(CALIBRATE_ROUTED)
  write_lengths detailed_route [file join $out dr_lengths.csv]
  write_pin_caps [file join $out pin_caps.txt]
  set channel [open [file join $out clock_nets.txt] w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $channel [$net getName]
    }
  }
  close $channel
  read_timing [list read_extracted $::env(CALIBRATE_SPEF)]
  write_summary extracted $summary
  write_slacks [file join $out extracted]
  exit
}

if {$step ne "estimate"} {
  error "calibrate: CALIBRATE_STEP is $step, not routed or estimate"
}

# estimates on the global-routed database, with the platform's RC or with the calibrated file on top
set tag $::env(CALIBRATE_TAG)
read_db $::env(CALIBRATE_GROUTE)
if {![grt::have_routes]} {
  error "calibrate: $::env(CALIBRATE_GROUTE) holds no global route"
}
source [file join $platform_dir setRC.tcl]
if {$::env(CALIBRATE_RC) ne ""} {
  source $::env(CALIBRATE_RC)
}
if {$tag eq "platform" && $::env(CALIBRATE_MODE) eq "global_routing"} {
  write_lengths global_route [file join $out gr_lengths.csv]
}
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set mode $::env(CALIBRATE_MODE)
read_timing [list estimate_parasitics -$mode -spef_file [file join $out ${tag}_${mode}.spef]]
write_summary "$tag $mode" $summary
write_slacks [file join $out ${tag}_${mode}]
