#!/usr/bin/env tclsh
# usage: tclsh scripts/handoff_record.tcl FLOW_DIR TECH_DIR SIGNOFF_DIR BENCH_DIR SCRATCH_DIR OUTPUT [FINAL_NETLIST]

if {[llength $argv] ni {6 7}} {
  puts stderr "usage: handoff_record.tcl FLOW_DIR TECH_DIR SIGNOFF_DIR BENCH_DIR SCRATCH_DIR OUTPUT \[FINAL_NETLIST\]"
  exit 2
}
lassign $argv flow_dir tech_dir signoff_dir bench_dir scratch_dir output final_netlist
set project_root [file dirname [file dirname [file normalize [info script]]]]
cd $project_root
if {$final_netlist eq ""} {
  set final_netlist [file join $flow_dir final.v]
}

proc stop {message} {
  puts stderr "handoff-record: $message"
  puts stderr "handoff-record: FAIL, nothing written"
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc stamp {path} {
  return [clock format [file mtime $path] -format {%Y-%m-%d %H:%M UTC} -gmt 1]
}

proc literal {lines} {
  return ".. code-block:: none\n\n[join [lmap line $lines {string cat {   } $line}] \n]\n"
}

# memory check of both netlists, in the check's own words
set synth_netlist [file join $flow_dir 1_synth.v]
set checks {}
foreach {label netlist target} [list synthesized $synth_netlist synth final $final_netlist final] {
  if {![file readable $netlist]} {
    stop "the $label netlist $netlist does not exist; make $target (or make signoff) writes it"
  }
  set status [catch {exec tclsh flow/check_memories.tcl $netlist $tech_dir 2>@1} lines]
  if {$status || ![string match "*check_memories: PASS*" $lines]} {
    puts stderr $lines
    stop "the memory check fails on the $label netlist $netlist"
  }
  lappend checks $label $netlist [split [string trim $lines] \n]
}

# the set-up's log is not kept, so it runs again on the same kit and must build the same list
foreach name {memories.txt withdrawn.txt} {
  if {![file readable [file join $tech_dir $name]]} {
    stop "[file join $tech_dir $name] does not exist; run the technology set-up (make synth builds it)"
  }
}
file mkdir $scratch_dir
if {[catch {exec tclsh flow/setup_tech.tcl $scratch_dir 2>@1} setup_lines]} {
  stop "the technology set-up fails again: $setup_lines"
}
if {[read_text [file join $scratch_dir memories.txt]] ne [read_text [file join $tech_dir memories.txt]]} {
  stop "the set-up now builds a memory list other than [file join $tech_dir memories.txt]; run make synth again"
}
set left_out [lsearch -all -inline [split $setup_lines \n] {*left out (withdrawn)*}]
if {![llength $left_out]} {
  stop "the set-up printed no 'left out (withdrawn)' line"
}

# latency figures from the bench of a sign-off run's folder (HANDOFF_RUN: full, the folder of make signoff, unless
# another is named), else from make bench
set run_name full
if {[info exists ::env(HANDOFF_RUN)] && $::env(HANDOFF_RUN) ne ""} {
  set run_name $::env(HANDOFF_RUN)
}
set run_dir [file join $signoff_dir $run_name]
set run_verdict ""
set bench_log [file join $run_dir bench run.test=latency.log]
set bench_source "the bench of the sign-off run in $run_dir"
if {$run_name ne "full"} {
  # a folder named on purpose must hold a finished run: its report gives the verdict and whether it was --release
  set report [file join $run_dir report.json]
  if {![file readable $report]} {
    stop "$report does not exist; the run in $run_dir did not finish"
  }
  set report_text [read_text $report]
  if {![regexp {"verdict": "([A-Z]+)"} $report_text -> verdict] || ![regexp {"release": (true|false)} $report_text -> release]} {
    stop "$report names no verdict or release flag"
  }
  set run_verdict "The run in $run_dir ([stamp $report]) ended SIGNOFF $verdict[expr {$release eq {true} ? { with --release} : {}}]."
  if {![file readable $bench_log]} {
    stop "$bench_log does not exist"
  }
}
if {![file readable $bench_log]} {
  set bench_log [file join $bench_dir latency.log]
  set bench_source "make bench (which records no commit)"
}
if {![file readable $bench_log]} {
  stop "no latency run found in [file join $signoff_dir full bench] or $bench_dir; run make bench or make signoff"
}
set bench_text [read_text $bench_log]
set figures [regexp -all -inline -line {^FIGURE (?:micro|shared)_hit_latency_cycles \d+$} $bench_text]
if {[llength $figures] != 2} {
  stop "$bench_log does not print both FIGURE micro_hit_latency_cycles and FIGURE shared_hit_latency_cycles"
}
if {![regexp -line {^BENCH PASS$} $bench_text] || [regexp -line {^BENCH FAIL} $bench_text]} {
  stop "the latency run in $bench_log did not pass"
}

# commit of the run: the sign-off run's own line if there is one
set commit_now [exec git rev-parse --short HEAD]
if {[catch {exec git diff --quiet HEAD}]} {
  append commit_now " with uncommitted changes"
}
set run_line ""
set times [file join $signoff_dir times.txt]
if {[file readable $times]} {
  set run_line [lindex [regexp -all -inline -line {^== make signoff .*$} [read_text $times]] end]
}

set out [open $output.new w]
puts $out "Hand-off record"
puts $out "==============="
puts $out ""
puts $out "This file is generated by ``make handoff-record`` (scripts/handoff_record.tcl) and is not edited by hand. It was"
puts $out "written at [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1] from commit $commit_now."
if {$run_line ne ""} {
  puts $out "The last sign-off run in $signoff_dir started with ``[string trim $run_line]``."
} else {
  puts $out "No sign-off run is recorded in $signoff_dir, so the inputs below carry only their file dates."
}
if {$run_verdict ne ""} {
  puts $out $run_verdict
}
puts $out ""
puts $out ""
puts $out "Memories in the netlists"
puts $out "------------------------"
puts $out ""
puts $out "flow/check_memories.tcl was run on each netlist against the memory list of $tech_dir. It fails on an instance"
puts $out "of a withdrawn macro or of a macro outside the list."
foreach {label netlist lines} $checks {
  puts $out ""
  puts $out "The $label netlist, $netlist ([stamp $netlist]):"
  puts $out ""
  puts $out [literal $lines]
}
puts $out ""
puts $out "Memory list"
puts $out "-----------"
puts $out ""
puts $out "The technology set-up (flow/setup_tech.tcl) built [file join $tech_dir memories.txt] ([stamp [file join $tech_dir memories.txt]])"
puts $out "from the installed kit, and [file join $tech_dir withdrawn.txt] names the withdrawn macros:"
puts $out ""
puts $out [literal [split [string trim [read_text [file join $tech_dir memories.txt]]] \n]]
puts $out ""
puts $out [literal [split [string trim [read_text [file join $tech_dir withdrawn.txt]]] \n]]
puts $out ""
puts $out "The set-up's log is not kept, so the set-up was run again on the same kit, into $scratch_dir."
puts $out "It built the same list and printed:"
puts $out ""
puts $out [literal $left_out]
puts $out ""
puts $out "Hit latencies"
puts $out "-------------"
puts $out ""
puts $out "The testbench's ``+test=latency`` run measures both hit latencies without contention. These lines come from"
puts $out "$bench_log ([stamp $bench_log]), written by $bench_source."
puts $out "The run ended with BENCH PASS. The specification allows at most 3 cycles for a micro-cache hit and 7 for a"
puts $out "shared-cache hit."
puts $out ""
puts $out [literal $figures]
close $out
file rename -force $output.new $output
puts "handoff-record: wrote $output"
