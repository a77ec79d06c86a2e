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

# the net of a pin named inst/pin, or NULL
proc pin_net {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# The nets that the router's violation report names as sources: a net itself, or the net of a cell pin or port.
# A line is split on white space and each name is looked up as written, since most net and cell names hold
# backslash escapes (gen_port\[3\]...) that Tcl's list commands would drop. Cell obstructions (inst:) and other
# blockages name no net; the net on the other side of the same violation is taken.
proc report_nets {block report} {
  set nets {}
  set missing {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "srcs:"} continue
    foreach source [lrange $words 1 end] {
      set net NULL
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
      } elseif {[regexp {^iterm:(.+)$} $source -> name]} {
        set net [pin_net $block $name]
      } elseif {[regexp {^bterm:(.+)$} $source -> name]} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      } else {
        continue
      }
      if {$net eq "NULL"} {
        dict set missing $source 1
      } elseif {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $channel
  if {[dict size $missing]} {
    puts "report: [dict size $missing] sources in $report not found in the block: [lrange [dict keys $missing] 0 4]"
  }
  return [dict values $nets]
}

proc report_head {report count} {
  set channel [open $report]
  set lines [lrange [split [read $channel] \n] 0 [expr {$count - 1}]]
  close $channel
  return [join $lines \n]
}

# Only the nets without wires are routed, on the routed block. Every other net keeps its wires: the router's
# first iterations leave a net that has wires alone, and its later ones take up only the nets at a violation
# (their own or a neighbour's). A round that ends with violations or open nets takes up the wires of every net
# that the router's report names, and the router runs again, for three rounds at most. A round whose report names
# no net with wires stops the stage, since the next one would route the same wires again.
# Returns the nets routed, the rounds, the seconds, the kept nets, changed ones and ones left without wires, the
# nets taken up for M2 pins, and the names of every net whose wires are new or changed.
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
  set touched {}
  foreach net [unrouted_nets $block] {
    dict set touched [$net getName] 1
  }
  set targets [dict size $touched]
  puts "$tag: $targets nets to route, [dict size $kept] nets keep their wires"

  # The router stops with DRT-1231 when it finds no access point for a pin of a net whose wires stand (1.1's fix
  # stage, on a micro-cache flop's scan enable). The error names no pin, so the pin is read from the router's
  # output, its net loses its wires too, and the router runs again.
  set start [clock seconds]
  set retried {}
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      set pin_name ""
      regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name
      set net [pin_net $block $pin_name]
      if {$pin_name eq "" || $net eq "NULL" || [dict exists $retried $pin_name] || [dict size $retried] >= 3} {
        error "$tag: the detailed route of the changed nets stopped in round $round: $message (pin '$pin_name')"
      }
      dict set retried $pin_name 1
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$tag: round $round, no access point for $pin_name; wires of [$net getName] taken up as well"
      continue
    }
    set violations [drt::detailed_route_num_drvs]
    set open [unrouted_nets $block]
    puts "$tag: round $round, [expr {[clock seconds] - $start}] s, router violations $violations, [llength $open] nets open"
    if {!$violations && ![llength $open]} break
    if {$round - [dict size $retried] >= 3} {
      error "$tag: $violations router violations and [llength $open] open nets after $round rounds, see $drc"
    }
    set taken 0
    foreach net [report_nets $block $drc] {
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
    if {$violations && !$taken} {
      error "$tag: round $round leaves $violations router violations, but its report names no net with wires:\n[report_head $drc 30]"
    }
    puts "$tag: wires of $taken nets named in $drc taken up for round [expr {$round + 1}]"
  }

  # nets whose wires the router changed or took up, though they had wires before
  set changed 0
  set lost 0
  dict for {name digest} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      incr lost
      dict set touched $name 1
    } elseif {[wire_digest $wire] ne $digest} {
      incr changed
      dict set touched $name 1
    }
  }
  return [list $targets $round [expr {[clock seconds] - $start}] [dict size $kept] $changed $lost $barred \
    [dict keys $touched]]
}
