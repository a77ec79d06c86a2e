source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]

read_db $::env(CLOCK_CELLS_DB)

# the failing case: a buffer that the clock stage did not place, ahead of one register's clock pin
if {[info exists ::env(CLOCK_CELLS_BREAK)]} {
  create_clock -name clk -period 1250 [get_ports clk]
  set pin [lindex [clock_pins_of [all_registers -clock clk -edge_triggered]] 0]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name foreign_clock_buffer \
    -net_name foreign_clock_net
}

check_clock_cells
