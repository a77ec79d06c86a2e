# A violation report in the router's format, with names as the database writes them, must give back exactly the
# nets that it names: a net with an escaped name, the net of an escaped cell's pin and the net of a port (port
# names are written without escapes). Cell obstructions and blockages name no net.
source $::env(ECO_REPORT_SCRIPT)
read_db $::env(ECO_REPORT_DB)
set block [ord::get_db_block]

# escaped names from the database
set net_name ""
set pin_name ""
set pin_net_name ""
foreach net [$block getNets] {
  if {[$net isSpecial] || ![string match {*\\\[*} [$net getName]] || [$net getITermCount] < 2} continue
  if {$net_name eq ""} {
    set net_name [$net getName]
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {*\\\[*} [[$iterm getInst] getName]]} {
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin_net_name [$net getName]
      set obstruction [[$iterm getInst] getName]
      break
    }
  }
  if {$pin_name ne ""} break
}
set port_name ""
foreach bterm [$block getBTerms] {
  if {[string match {*\[*} [$bterm getName]] && [$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
    set port_name [$bterm getName]
    set port_net_name [[$bterm getNet] getName]
    break
  }
}
if {$net_name eq "" || $pin_name eq "" || $port_name eq ""} {
  error "eco-report: no escaped net or cell pin, or no bus port, in $::env(ECO_REPORT_DB)"
}

set report [file join $::env(ECO_REPORT_OUT) report.drc]
set channel [open $report w]
puts $channel "  violation type: Short"
puts $channel "    srcs: net:$net_name iterm:$pin_name inst:$obstruction obstruction: "
puts $channel "    bbox = ( 10.004, 20.16 ) - ( 10.022, 20.178 ) on Layer M2"
puts $channel "  violation type: EOL"
puts $channel "    srcs: bterm:$port_name net:$net_name "
puts $channel "    bbox = ( 30.1, 0.0 ) - ( 30.118, 0.072 ) on Layer M4"
close $channel
puts [report_head $report 10]

set expected [lsort -unique [list $net_name $pin_net_name $port_net_name]]
set found [lsort [lmap net [report_nets $block $report] {$net getName}]]
puts "eco-report: expected $expected"
puts "eco-report: found    $found"
if {$found ne $expected} {
  error "eco-report: the report's nets were not all found"
}
puts "eco-report: every net named in the report found"
