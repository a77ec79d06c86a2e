set project_root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
foreach name {VIEWS_DB VIEWS_BUILD VIEWS_STEP VIEWS_SDC TECH_BUILD} {
  if {![info exists ::env($name)]} {
    error "views: $name is not set"
  }
}
set database [file normalize $::env(VIEWS_DB)]
set view_dir [file normalize $::env(VIEWS_BUILD)]
set step $::env(VIEWS_STEP)
if {![file readable $database]} {
  error "views: cannot read $database"
}
file mkdir $view_dir
source [file join $project_root flow checks.tcl]
source [file join [file normalize $::env(TECH_BUILD)] memories.tcl]

# abstract and netlist
if {$step eq "abstract"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers [file join $view_dir pokhara_tlb.lef]

  # fill and tap cells have no function, so the timing netlist leaves them out; layout checks at the
  # chip take the netlist with them
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only [file join $view_dir pokhara_tlb.v]
  write_verilog [file join $view_dir pokhara_tlb_physical.v]
  exit
}

# timing views of one corner, with only that corner's libraries in the session; with several loaded,
# the fast model takes the slow corner's clock-to-output
if {$step ni {SS TT FF}} {
  error "views: VIEWS_STEP is $step, not abstract, SS, TT or FF"
}
set corner $step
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
read_db $database

# parasitics extracted from the routed wires; VIEWS_PARASITICS=placement takes placement estimates instead,
# so that the views can be tried on a placed database, and such views are not for hand-off
set spef [file join $view_dir pokhara_tlb_$corner.spef]
file delete $spef
if {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) eq "placement"} {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement -spef_file $spef
  puts "views: the $corner parasitics are placement estimates, not extracted"
} else {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
}
if {![file exists $spef]} {
  error "views: no parasitics came out of $database, and the timing views need a routed database"
}

# port delays count from the mean arrival of the built tree, so the SDC follows the parasitics, and
# the parasitics are read again once the SDC's loads are on the ports
set ::clock_tree_built 1
read_spef $spef
read_constraints [file normalize $::env(VIEWS_SDC)]
set_propagated_clock [all_clocks]
read_spef $spef

set sdc [file join $view_dir pokhara_tlb_$corner.sdc]
write_sdc -no_timestamp $sdc.new
set channel [open $sdc.new]
set written [read $channel]
close $channel
if {[string match *set_driving_cell* $written]} {
  error "views: $::env(VIEWS_SDC) leaves a driving cell on the inputs, which the model would count into every arc"
}
file rename -force $sdc.new $sdc

write_timing_model -library_name pokhara_tlb_$corner -cell_name pokhara_tlb [file join $view_dir pokhara_tlb_$corner.lib]

# slack of the block as the model was made
report_worst_slack -max
report_worst_slack -min
report_tns
