# hold slack at one corner, in ps, of every endpoint under the margin, by endpoint pin
proc hold_endpoints {margin {scene ff}} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [sta::time_sta_ui [$path_end slack]]
  }
  return $slacks
}

# the endpoints that end under the margin with less hold slack than in the earlier reading (a dict from
# hold_endpoints with the same margin): an endpoint missing there had at least the margin
proc hold_worsened {before margin {scene ff}} {
  set worse {}
  dict for {pin slack} [hold_endpoints $margin $scene] {
    if {![dict exists $before $pin] || $slack < [dict get $before $pin] - 0.01} {
      dict set worse $pin $slack
    }
  }
  return $worse
}

# worst and total negative slack of setup at SS and hold at FF, in ps
proc timing_totals {} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  return [list \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ff min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]]
}

proc format_totals {totals} {
  lassign $totals setup_wns setup_tns hold_wns hold_tns
  return [format "setup at SS WNS %.2f ps TNS %.1f ps, hold at FF WNS %.2f ps TNS %.1f ps" \
    $setup_wns $setup_tns $hold_wns $hold_tns]
}

proc format_worsened {worse {count 3}} {
  set items {}
  foreach pin [lrange [dict keys $worse] 0 [expr {$count - 1}]] {
    lappend items [format "%s %.2f ps" $pin [dict get $worse $pin]]
  }
  return [join $items {, }]
}

# Hold before a change, at SS and FF: every endpoint under the floor plus the tolerance, so that an endpoint
# missing here and under the floor later has lost more than the tolerance.
proc hold_reference {floor tolerance} {
  set reference {}
  foreach scene {ss ff} {
    dict set reference $scene [hold_endpoints [expr {$floor + $tolerance}] $scene]
  }
  return $reference
}

proc write_hold_reference {file reference} {
  set channel [open $file w]
  dict for {scene slacks} $reference {
    dict for {pin slack} $slacks {
      puts $channel "$scene $slack $pin"
    }
  }
  close $channel
}

proc read_hold_reference {file} {
  set reference {ss {} ff {}}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(ss|ff) (\S+) (.+)$} $line -> scene slack pin]} {
      dict set reference $scene $pin $slack
    }
  }
  close $channel
  return $reference
}

# The cells whose change can move an endpoint's hold: its data fan-in, which stops at the launching registers, and
# the clock paths of those registers and of the endpoint's own. get_fanin does not enter the clock network, so the
# clock paths are walked up through the drivers of the clock nets (a buffer's A, a clock gate's CLK).
proc endpoint_cells {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] == 1} {
    set cells [get_cells -of_objects $pins]
  } else {
    set pins [get_ports $pin_name]
    set cells {}
  }
  lappend cells {*}[get_fanin -to $pins -flat -only_cells]
  set names {}
  set clock_pins {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    dict set names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        lappend clock_pins $iterm
      }
    }
  }
  foreach iterm $clock_pins {
    while {[$iterm getNet] ne "NULL"} {
      set driver NULL
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
          break
        }
      }
      if {$driver eq "NULL" || [dict exists $names [$driver getName]]} break
      dict set names [$driver getName] 1
      set iterm [$driver findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$driver findITerm A]
      }
      if {$iterm eq "NULL"} break
    }
  }
  return $names
}

# Hold after a change against its reference, at SS and FF. An endpoint under the floor with a changed cell, or
# the driver of a net with new or changed wires or a changed load, in its fan-in or clock paths may lose nothing
# (0.01 ps, the slack's rounding). Any other endpoint under the floor may lose up to the tolerance, since the
# detailed router also moves wires of nets that the change left alone and the extraction couples every net to its
# neighbours. Returns the failures, each {scene pin before after changed|untouched}, and the largest loss of an
# endpoint outside the change.
proc hold_judgement {reference floor tolerance cells nets} {
  set block [ord::get_db_block]
  set changed {}
  foreach name $cells {
    dict set changed $name 1
  }

  # a changed cell also loads the nets at its inputs (a clock net included), so their drivers count as changed
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![$iterm isOutputSignal]} {
        lappend nets [$net getName]
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set changed [[$iterm getInst] getName] 1
        incr drivers
      }
    }
    # a net driven from a port: its loads
    if {!$drivers} {
      foreach iterm [$net getITerms] {
        dict set changed [[$iterm getInst] getName] 1
      }
    }
  }

  set failures {}
  set untouched_loss 0.0
  foreach scene {ss ff} {
    set before [dict get $reference $scene]
    dict for {pin slack} [hold_endpoints $floor $scene] {
      if {[dict exists $before $pin]} {
        set was [dict get $before $pin]
        if {$slack >= $was - 0.01} continue
      } else {
        set was ""
      }
      set touched 0
      foreach name [dict keys [endpoint_cells $pin]] {
        if {[dict exists $changed $name]} {
          set touched 1
          break
        }
      }
      if {$touched} {
        lappend failures [list $scene $pin $was $slack changed]
        continue
      }
      if {$was eq ""} {
        set untouched_loss Inf
      } else {
        set untouched_loss [expr {max($untouched_loss, $was - $slack)}]
      }
      if {$was eq "" || $was - $slack > $tolerance} {
        lappend failures [list $scene $pin $was $slack untouched]
      }
    }
  }
  return [list $failures $untouched_loss]
}

proc format_failures {failures {count 5}} {
  set items {}
  foreach failure [lrange $failures 0 [expr {$count - 1}]] {
    lassign $failure scene pin was slack kind
    if {$was eq ""} {
      set was "over the floor"
    } else {
      set was [format "%.2f ps" $was]
    }
    lappend items [format "%s at %s %s -> %.2f ps (%s)" $pin [string toupper $scene] $was $slack $kind]
  }
  return [join $items {, }]
}
