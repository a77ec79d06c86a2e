# hold slack at FF, in ps, of every endpoint under the margin, by endpoint pin
proc hold_endpoints {margin} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [sta::time_sta_ui [$path_end slack]]
  }
  return $slacks
}

# the endpoints that end under the margin with less hold slack than in the earlier reading (a dict from
# hold_endpoints with the same margin): an endpoint missing there had at least the margin
proc hold_worsened {before margin} {
  set worse {}
  dict for {pin slack} [hold_endpoints $margin] {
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
