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
