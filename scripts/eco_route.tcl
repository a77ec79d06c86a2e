# crc of a net's wire as the database holds it (its opcodes and data, patches and extensions included)
proc wire_digest {wire} {
  set text ""
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    append text " [$wire getOpcode $i] [$wire getData $i]"
  }
  return [zlib crc32 $text]
}

proc wire_digests {block} {
  set digests {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set digests [$net getName] [wire_digest $wire]
    }
  }
  return $digests
}

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# the nets that the router's violation report names as sources
proc report_nets {block report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] ne "srcs:"} continue
    foreach source [lrange $line 1 end] {
      if {[string match net:* $source]} {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $channel
  return [dict values $nets]
}

# Only the nets without wires are routed, on the routed block. Every other net keeps its wires: the router's
# first iterations leave a net that has wires alone, and its later ones take up only the nets at a violation
# (their own or a neighbour's). A round that ends with violations or open nets takes up the wires of every net
# that the router's report names, and the router runs again, at most three times in all.
# Returns the nets routed, the rounds, the seconds, and the kept nets, changed ones and ones left without wires.
proc route_changed_nets {block drc tag} {
  # A cell pin with shapes on M2 (SDFH's scan enable: a 1 um bar with one access point at its end) can cross the
  # boundary between two workers of the router's first iterations, which lie on global-route cell edges. In its
  # incremental mode the router then looks for the pin's access point inside the worker that holds the far end of
  # the bar, finds none and stops (DRT-1231 on an untouched scan-enable pin, in 1.1's fix stage and in the ECO route
  # of its repair). The nets of pins reached from below M2 whose preferred access points, as the database keeps
  # them, all lie on one side of a cell edge that their M2 shapes cross are routed again as well, from their guides,
  # which the router takes up whole.
  set tech [[ord::get_db] getTech]
  set bar_level [[$tech findLayer M2] getRoutingLevel]
  set step [lindex [[$block getGCellGrid] getGridX] 1]
  set barred 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set low ""
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getRoutingLevel] < $bar_level} continue
        lappend low [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      if {$low eq ""} continue
      set inst [$iterm getInst]
      lassign [$inst getLocation] ox oy
      set master [$inst getMaster]
      set orient [$inst getOrient]
      set points {}
      set planar 0
      foreach ap [$iterm getPrefAccessPoints] {
        if {[[$ap getLayer] getRoutingLevel] >= $bar_level} {
          set planar 1
        }
        lassign [$ap getPoint] x y
        if {$orient in {MY R180}} { set x [expr {[$master getWidth] - $x}] }
        if {$orient in {MX R180}} { set y [expr {[$master getHeight] - $y}] }
        lappend points [expr {$ox + $x}] [expr {$oy + $y}]
      }
      set crossed 0
      if {$planar} continue
      foreach {x1 y1 x2 y2} $low {
        foreach {a b axis} [list $x1 $x2 0 $y1 $y2 1] {
          for {set edge [expr {($a / $step + 1) * $step}]} {$edge < $b} {incr edge $step} {
            set below 0
            set above 0
            foreach {px py} $points {
              set p [expr {$axis ? $py : $px}]
              if {$p < $edge} { incr below } else { incr above }
            }
            if {!$below || !$above} { set crossed 1 }
          }
        }
      }
      if {$crossed} {
        odb::dbWire_destroy [$net getWire]
        incr barred
        break
      }
    }
  }
  puts "$tag: wires of $barred nets taken up for pins whose M2 shapes cross a global-route cell edge"

  set kept [wire_digests $block]
  set targets [llength [unrouted_nets $block]]
  puts "$tag: $targets nets to route, [dict size $kept] nets keep their wires"
  set start [clock seconds]
  for {set round 1} {1} {incr round} {
    if {[catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]} {
      error "$tag: the detailed route of the changed nets stopped in round $round: $message"
    }
    set violations [drt::detailed_route_num_drvs]
    set open [unrouted_nets $block]
    puts "$tag: round $round, [expr {[clock seconds] - $start}] s, router violations $violations, [llength $open] nets open"
    if {!$violations && ![llength $open]} break
    if {$round >= 3} {
      error "$tag: $violations router violations and [llength $open] open nets after $round rounds, see $drc"
    }
    set taken 0
    foreach net [report_nets $block $drc] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
    puts "$tag: wires of $taken nets named in $drc taken up for round [expr {$round + 1}]"
  }
  set changed 0
  set lost 0
  dict for {name digest} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      incr lost
    } elseif {[wire_digest $wire] ne $digest} {
      incr changed
    }
  }
  return [list $targets $round [expr {[clock seconds] - $start}] [dict size $kept] $changed $lost $barred]
}
