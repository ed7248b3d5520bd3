# LIBRARIES AND DESIGN FILES
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
if {[info exists ::env(BLOCK_LEFS)]} {
  set macro_lefs [concat $macro_lefs $::env(BLOCK_LEFS)]
}

# Weak cells, the flops without a scan twin, clock gates beyond the wrapper's and decaps stay out of
# every repair.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* *DC_ASAP7*}

proc corner_libs {corner} {
  set dir $::platform/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    # The kit ships a second FF view of the RVT simple cells; the flow takes the release that the
    # platform lists.
    foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs $dir/fakeram_256x64.lib
  return $libs
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_timing {corner} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    foreach lib $::env(BLOCK_LIBS_$corner) {
      read_liberty $lib
    }
  }
}

# SS and FF in one session, for hold repair behind the tree. Setup is judged at SS alone.
proc read_timing_corners {} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::env(BLOCK_LIBS_$corner)]} {
      foreach lib $::env(BLOCK_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc read_constraints {files} {
  foreach sdc $files {
    read_sdc $sdc
  }
}

proc load_stage {stage {corners SS}} {
  read_physical
  if {$corners eq "SS"} {
    read_timing SS
  } else {
    read_timing_corners
  }
  read_db $::results/$stage.odb
  read_constraints $::env(SDC_FILES)
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

set_thread_count $::env(THREADS)
