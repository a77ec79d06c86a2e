yosys -import

set work $::env(TRACKER_EQUIV_DIR)

# the reference is renamed tlb_tracker_reference, and the ICG cell stays a black box in both
read_slang -D SYNTHESIS --ignore-assertions --top tlb_tracker_reference --top tlb_tracker \
  --blackboxed-module ICGx1_ASAP7_75t_L rtl/tlb_pkg.sv rtl/tlb_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.v \
  $work/tlb_tracker_reference.sv $work/tlb_tracker.sv
yosys proc
memory_map

# every register and named signal is matched by name and proven from the matched signals of its input cone
# equiv_induct is left out, since it has no model of the ICG cell
equiv_make tlb_tracker_reference tlb_tracker tracker_equiv
hierarchy -top tracker_equiv
equiv_struct
equiv_simple
tee -o $work/status.txt equiv_status
equiv_status -assert
