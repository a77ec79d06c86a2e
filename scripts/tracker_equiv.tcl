yosys -import

set work $::env(TRACKER_EQUIV_DIR)

# the reference is renamed tlb_tracker_reference, and the ICG cell stays a black box in both
read_slang -D SYNTHESIS --ignore-assertions --top tlb_tracker_reference --top tlb_tracker \
  --blackboxed-module ICGx1_ASAP7_75t_L rtl/tlb_pkg.sv rtl/tlb_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.v \
  $work/tlb_tracker_reference.sv $work/tlb_tracker.sv
yosys proc
memory_map
opt -fast

# cells or wires of a selection
proc selected {args} {
  set listing $::work/selected.txt
  tee -q -o $listing select -list {*}$args
  set file [open $listing]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not $names {}]
}

# The proof below steps each register through its D input and ignores its clock. So every cell that drives a
# page register, copy or reference, must be a plain flop on the rising edge of clk, without reset or initial
# value. Its enable is folded into D, so that the proof covers it. Aliases are followed, so that a copy written
# through another name is checked too.
foreach {module registers} {
  tlb_tracker_reference {w:miss_q_vpn* w:miss_q_asid*}
  tlb_tracker {w:miss_page_group*.vpn_q w:miss_page_group*.asid_q}
} {
  yosys cd $module
  select -set page_wires {*}$registers
  select -set page_flops @page_wires %a %ci1:+\[Q\] c:* %i
  dffunmap @page_flops

  foreach {problem rule} {
    "not a plain flop" {t:\$dff %d}
    "not on the rising edge" {r:CLK_POLARITY=0 %i}
    "not clocked by clk" {w:clk %co1:+\[CLK\] %d}
  } {
    set wrong [selected @page_flops {*}$rule %co1:+\[Q\] w:* %i]
    if {[llength $wrong] > 0} {
      error "tracker-equiv: page register $problem: [join $wrong {, }]"
    }
  }

  set wrong [selected @page_wires %a a:init %i]
  if {[llength $wrong] > 0} {
    error "tracker-equiv: page register with an initial value: [join $wrong {, }]"
  }

  yosys cd
}

# The reference holds the miss page in one register, the design in one copy for each group of entries. The
# reference register also gets each copy's name, so that equiv_make pairs every copy with it.
set reference_vpn {\miss_q_vpn[3],\miss_q_vpn[2],\miss_q_vpn[1],\miss_q_vpn[0]}
set reference_asid {\miss_q_asid[3],\miss_q_asid[2],\miss_q_asid[1],\miss_q_asid[0]}
yosys cd tlb_tracker_reference
foreach group {0 1 2 3} {
  add -wire "\\miss_page_group\[$group\].vpn_q" 128
  connect -set "\\miss_page_group\[$group\].vpn_q" $reference_vpn
  add -wire "\\miss_page_group\[$group\].asid_q" 32
  connect -set "\\miss_page_group\[$group\].asid_q" $reference_asid
}
yosys cd

# every register and named signal is matched by name and proven from the matched signals of its input cone
# equiv_induct is left out, since it has no model of the ICG cell
equiv_make tlb_tracker_reference tlb_tracker tracker_equiv
hierarchy -top tracker_equiv

# every copy is paired, and the logic reads it only through its $equiv cells
select -assert-count 8 w:miss_page_group*_gate
select -assert-none w:miss_page_group*_gate %co2 t:* %i t:\$equiv %d
tee -q -o $work/copies.txt select -count w:miss_page_group*_gate %co1 t:\$equiv %i

# Each cone is cut at the nodes that both sides share and leaves them free, so a point proven on the short cones
# also holds on the full ones. The full cones took more than 17 minutes on one page compare without an answer.
# equiv_struct is left out, since after opt it merges equal registers and drops their $equiv cells.
equiv_simple -short
tee -o $work/status.txt equiv_status
equiv_status -assert
