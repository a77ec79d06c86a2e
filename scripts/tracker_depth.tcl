yosys -import

set work $::env(TRACKER_DEPTH_DIR)

# the flow's generic mapping, without ABC
read_slang -D SYNTHESIS --ignore-assertions --top tlb_tracker --blackboxed-module ICGx1_ASAP7_75t_L \
  rtl/tlb_pkg.sv rtl/tlb_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.v $::env(TRACKER_DEPTH_RTL)
synth -flatten -top tlb_tracker -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# cones stop at the registers
select -set rank w:free_entry w:free_exists w:free_pick %cie*
select -set alloc w:entry_alloc w:alloc_vpn w:alloc_asid %cie*
select -set claim w:lane_claim %coe* @alloc %i

tee -o $work/all.txt ltp -noff
tee -o $work/rank.txt ltp -noff @rank
tee -o $work/alloc.txt ltp -noff @alloc
tee -o $work/claim.txt ltp -noff @claim
