source [file join [file dirname [file normalize [info script]]] load.tcl]

read_verilog [file join $build_dir 1_synth.v]
link_design pokhara_tlb
set_dont_use $dont_use_cells
read_constraints [file join $project_root constraints flow.sdc]
source [file join $platform_dir setRC.tcl]
check_constraints [file join $report_dir 2_check_setup.txt]

# cell area by band, with every flop at the size of its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set band_area [dict create south 0.0 macro 0.0 north 0.0]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match DFFHQN* [$master getName]]} {
    set area $scan_flop_area
  }
  switch -glob -- [string map {\\ {}} [$inst getName]] {
    u_tracker/* - u_inval/* - u_regs/* - u_reg_if/* - u_*rst_sync*/* {
      set band north
    }
    gen_bank* - u_bus_stage_* {
      set band macro
    }
    default {
      set band south
    }
  }
  dict set band_area $band [expr {[dict get $band_area $band] + $area}]
}
if {[llength $macros] != 8} {
  error "floorplan: expected 8 memory macros, found [llength $macros]"
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    error "floorplan: [$inst getName] is a [[$inst getMaster] getName], not a fakeram_256x128"
  }
}
set cell_area [tcl::mathop::+ {*}[dict values $band_area]]

# macro row: four banks of macro A, channel, macro B, with bus stage columns at both ends
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel 14.0
set bank_gap 4.0
set bus_column 12.0
set halo 2.0
set bank_width [expr {2 * $macro_width + $channel}]
set macro_row_width [expr {4 * $bank_width + 3 * $bank_gap}]

# outline from utilization and aspect ratio
set utilization 0.52
set aspect 1.4
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$core_area / $core_height}]
if {$core_width < $macro_row_width + 2 * $bus_column} {
  set core_width [expr {$macro_row_width + 2 * $bus_column}]
  set core_height [expr {$core_area / $core_width}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set core_width [snap_up $core_width 0.432]
set core_height [snap_up $core_height 0.54]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# bands: the south and north free heights share out the logic outside the macro row, so both start
# at the same density; the macro row sits on a 4.32 um grid, which is common to the rows and M4 tracks
set south_area [dict get $band_area south]
set north_area [dict get $band_area north]
set free_height [expr {$core_height - $macro_height - 2 * $halo}]
set south_height [expr {$halo + $free_height * $south_area / ($south_area + $north_area)}]
set macro_y [snap [expr {$margin + $south_height}] 4.32]
set south_height [expr {$macro_y - $margin}]
set north_height [expr {$core_height - $south_height - $macro_height}]

# macros by bank from west to east, both pin edges facing the channel
set macro_x0 [snap [expr {$margin + ($core_width - $macro_row_width) / 2}] 0.054]
set macro_x {}
set x $macro_x0
for {set bank 0} {$bank < 4} {incr bank} {
  dict set macro_x $bank a $x
  set x [snap_up [expr {$x + $macro_width + $channel}] 0.054]
  dict set macro_x $bank b $x
  set x [snap_up [expr {$x + $macro_width + $bank_gap}] 0.054]
}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {gen_bank\[(\d+)\]\.u_bank/u_sram_([ab])/} $name -> bank side]} {
    error "floorplan: cannot tell the bank and side of $name"
  }
  set orientation [dict get {a MY b R0} $side]
  place_macro -macro_name [$inst getName] -location [list [dict get $macro_x $bank $side] $macro_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

check_macros

# rows cut around the macros with the halo, and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# engine ports on the south edge, port 0 at the west
set port_span [expr {$die_width / 8.0}]
for {set port 0} {$port < 8} {incr port} {
  set names [list eng_req_valid\[$port\] eng_req_ready\[$port\] eng_rsp_valid\[$port\] eng_rsp_ready\[$port\] eng_rsp_fault\[$port\]]
  for {set bit [expr {44 * $port}]} {$bit < 44 * ($port + 1)} {incr bit} {
    lappend names eng_req_va\[$bit\]
  }
  for {set bit [expr {8 * $port}]} {$bit < 8 * ($port + 1)} {incr bit} {
    lappend names eng_req_asid\[$bit\]
  }
  for {set bit [expr {2 * $port}]} {$bit < 2 * ($port + 1)} {incr bit} {
    lappend names eng_req_type\[$bit\]
  }
  for {set bit [expr {28 * $port}]} {$bit < 28 * ($port + 1)} {incr bit} {
    lappend names eng_rsp_ppn\[$bit\]
  }
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr {$port * $port_span + 1}]-[expr {($port + 1) * $port_span - 1}]
}

# walker, invalidation, clocks and test, register port on the north edge, west to east
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set north_groups [list \
  0.00 0.38 [port_names {walk_*}] \
  0.38 0.60 [port_names {inv_*}] \
  0.60 0.70 [port_names {clk rst_n reg_clk reg_rst_n scan_en test_mode scan_in* scan_out*}] \
  0.70 1.00 [port_names {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]]
foreach {from to names} $north_groups {
  set_io_pin_constraint -pin_names $names \
    -region top:[expr {$from * $die_width + 1}]-[expr {$to * $die_width - 1}]
}

# through-bus in on the west edge and out on the east, level with the macro row
set bus_region [expr {$macro_y + 1}]-[expr {$macro_y + $macro_height - 1}]
set_io_pin_constraint -pin_names [port_names {bus_in_*}] -region left:$bus_region
set_io_pin_constraint -pin_names [port_names {bus_out_*}] -region right:$bus_region

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096

# every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# the starting utilization, kept for the floorplan check
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization

set report [open [file join $report_dir 2_floorplan.txt] w]
puts $report [format "cell area %.0f um2 (flops as SDFHx1), macro area %.0f um2, utilization %.3f" $cell_area $macro_area $start_utilization]
puts $report [format "core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um" $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]
puts $report [format "south band %.2f um, macro row %.2f um from y %.2f, north band %.2f um" $south_height $macro_height $macro_y $north_height]
puts $report [format "bus columns %.2f um each, channel %.1f um, bank gap %.1f um" [expr {($core_width - $macro_row_width) / 2}] $channel $bank_gap]
dict for {band area} $band_area {
  puts $report [format "logic for the %s band %.0f um2" $band $area]
}
close $report
puts [exec cat [file join $report_dir 2_floorplan.txt]]

write_db [file join $build_dir 2_floorplan.odb]
