source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $project_root flow timing.tcl]

read_db [file join $build_dir 9_close.odb]
source [file join $platform_dir setRC.tcl]

# plain fill in every gap of the rows; decap cells after routing could break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name [file join $report_dir final_check_placement.rpt]
check_supply_pins

# The database is written before the extraction, which drops the router's patches from the wires (the sign-off
# routing check of run9's swap database found 26,236 Min_Area markers on M2 and corner-spacing markers in a database
# written after it), under a temporary name that becomes final.odb only at the end, so that a stage stopped part way
# leaves no final.odb.
write_db [file join $build_dir final.odb.part]
write_def [file join $build_dir final.def]
write_verilog -remove_cells {FILLER* TAPCELL*} [file join $build_dir final.v]

# GDS as the stock flow streams it: the platform's layer map in a technology file whose LEF paths
# count from the DEF's folder, standard cells merged from the kit, the memories left as black boxes
set lefs [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
foreach flavor {L SL} {
  lappend lefs [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
set lefs [concat $lefs $memory_lefs]
exec $::env(PYTHON_EXE) [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $platform_dir KLayout asap7.lyt] \
  --output [file join $build_dir final.lyt] \
  --lef-files {*}$lefs \
  --reference-dir $build_dir
set gds_files [list [file join $platform_dir gds asap7sc7p5t_28_L_220121a.gds] [file join $platform_dir gds asap7sc7p5t_28_SL_220121a.gds]]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=pokhara_tlb \
  -rd in_def=[file join $build_dir final.def] \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=[file join $build_dir final.gds] \
  -rd tech_file=[file join $build_dir final.lyt] \
  -rd layer_map= \
  -r [file join $::env(FLOW_HOME) util def2stream.py] > [file join $report_dir final_gds.log] 2>@1

# timing on extracted parasitics, read for each corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
read_timing [list read_extracted [file join $build_dir final.spef]]
set timing [file join $report_dir final_timing.rpt]
report_timing_summary "final, extracted" $timing w
file delete [file join $report_dir final_clock.rpt]
report_clock_tree [file join $report_dir final_clock.rpt]

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [dict get {VDD 0.63 VSS 0.0} $net]
  analyze_power_grid -net $net -corner ss -error_file [file join $report_dir final_ir_$net.rpt]
}
puts [exec head -8 $timing]
# the database last: a stage stopped before this line leaves no final.odb, so make runs it again (the flow's own
# rule also removes the target before the stage starts)
file rename -force [file join $build_dir final.odb.part] [file join $build_dir final.odb]
