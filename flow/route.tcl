source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]

set step $::env(FLOW_ROUTE_STEP)
if {$step ni {global detailed}} {
  error "route: FLOW_ROUTE_STEP is $step, not global or detailed"
}

read_db [file join $build_dir [dict get {global 6_cts.odb detailed 7_groute.odb} $step]]
set_dont_use $dont_use_cells
source [file join $platform_dir setRC.tcl]

# the router keeps clock nets on their own layers only when it knows them as clocks, and the SDC is read
# after global route (run5's log: Found 0 clock nets)
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

if {$step eq "global"} {
  set timing [file join $report_dir 7_groute_timing.rpt]
  set congestion [file join $report_dir 7_congestion.rpt]
  file delete $congestion
  global_route -allow_congestion -congestion_report_file $congestion -verbose

  # overflow stops the flow before any repair, with the routes kept for the congestion map
  set overflow 0
  if {[file exists $congestion]} {
    set overflow [regexp -all {violation type} [exec cat $congestion]]
  }
  if {$overflow} {
    write_db [file join $build_dir 7_groute_overflow.odb]
    error "route: global route leaves $overflow congested gcells, listed in $congestion"
  }

  read_timing {estimate_parasitics -global_routing}
  report_timing_summary "global route, before repair" $timing w

  # setup and hold at both corners with global-route parasitics, then only the changed nets again; a
  # second round repairs what the legalized and rerouted cells gave back
  foreach round {1 2} {
    global_route -start_incremental

    # Routed clock wires delay the free tree more than the short gated branches, and in run4 a tracker entry
    # captured 68 ps ahead of its launch after extraction. The gates are balanced again on route parasitics.
    if {$round == 1} {
      # insert_buffer legalizes the buffer it places through the detailed placer, whose grid exists only
      # once detailed_placement has run in the session; without it run6 stopped here with SIGFPE in
      # dpl::Opendp::pointOffMacro. The placement is legal already, so this moves nothing.
      detailed_placement
      set added [balance_clock_gates {estimate_parasitics -global_routing} ss 10.0 2 clkdelay_route]
      puts "route: $added buffers ahead of clock gates at global route"
    }

    # Slew misses after extraction were up to 60% over their global-route estimate on long nets, so the
    # margin is wider here and the nets are repaired in both rounds.
    repair_design -slew_margin 25 -cap_margin 15
    repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $report_dir 7_congestion_repair.rpt]
    estimate_parasitics -global_routing
    report_timing_summary "global route, repair round $round" $timing a
  }
  global_connect

  check_placement -verbose -report_file_name [file join $report_dir 7_check_placement.rpt]
  check_supply_pins

  write_db [file join $build_dir 7_groute.odb]

  estimate_parasitics -global_routing
  report_timing_summary "global route, after repair" $timing a
  file delete [file join $report_dir 7_clock.rpt]
  report_clock_tree [file join $report_dir 7_clock.rpt]
  puts [exec head -8 $timing]
  exit
}

if {![grt::have_routes]} {
  error "route: [file join $build_dir 7_groute.odb] holds no global route"
}
set drc [file join $report_dir 8_route_drc.rpt]
detailed_route -output_drc $drc -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

# ASAP7's technology LEF has no antenna rules, so a violation here means a changed kit
set antenna [file join $report_dir 8_antenna.rpt]
if {[check_antennas -report_file $antenna]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  if {[check_antennas -report_file $antenna]} {
    error "route: antenna violations remain, see $antenna"
  }
}

set violations [drt::detailed_route_num_drvs]
set summary [file join $report_dir 8_route.txt]
set channel [open $summary w]
puts $channel "router violations $violations"
close $channel
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

write_db [file join $build_dir 8_route.odb]

# timing on extracted parasitics, read for each corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 8_route.spef]
read_timing [list read_extracted [file join $build_dir 8_route.spef]]
set timing [file join $report_dir 8_route_timing.rpt]
report_timing_summary "detailed route, extracted" $timing w
file delete [file join $report_dir 8_clock.rpt]
report_clock_tree [file join $report_dir 8_clock.rpt]
puts [exec cat $summary]
puts [exec head -8 $timing]
