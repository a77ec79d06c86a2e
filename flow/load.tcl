set project_root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir [file join $project_root build flow]
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir [file normalize $::env(FLOW_BUILD)]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir
source [file join $project_root flow checks.tcl]
source [file join $project_root build tech memories.tcl]

# physical views
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavor {L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach lef $memory_lefs {
  read_lef $lef
}

# slow and fast corners, LVT and SLVT; the memories have one typical view for both
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach flavor {LVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
      foreach lib [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach lib $memory_libs {
    read_liberty -corner $corner $lib
  }
}

# cells that repair never inserts, applied once the design is linked
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# the platform's wire RC, then the values fitted to the extraction of a routed run
proc read_wire_rc {} {
  global platform_dir project_root
  source [file join $platform_dir setRC.tcl]
  source [file join $project_root flow rc.tcl]
}

# The legalizer treats a region as a fence for every cell outside its group, so a repair or clock buffer that is
# put inside the tracker region could find no site there (place stage: 691 buffers, DPL-0036). Before each
# legalization, a cell that stands inside a region joins its group.
proc join_region_cells {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {![llength $regions]} {
    return 0
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach region $regions {
      lassign $region x_min y_min x_max y_max group
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# The legalizer's default reach of 500 sites and 100 rows found no site for one of 3,832 hold buffers of the clock
# stage (run11, DPL-0036), and for two tracker flops in global placement, so every legalization may reach 100 um.
rename detailed_placement tool_detailed_placement
proc detailed_placement {args} {
  set joined [join_region_cells]
  if {$joined} {
    puts "region: $joined cells inside a region joined its group"
  }
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {100 100}
  }
  tool_detailed_placement {*}$args
}
