# VIEW AND CORNER
# TIMING_VIEW is flat (the top with every partition by its netlist), partition, or
# top (the partitions by their timing views). One corner a session.
set view $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set partition_dir $build/fec_partition
set top_dir $build/karpathos_fec
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5}
if {$view ni {flat partition top} || $corner ni {SS FF}} {
  error "timing_load: TIMING_VIEW must be flat, partition or top and TIMING_CORNER SS or FF"
}
set load_start [clock seconds]

proc need {path} {
  if {![file readable $path]} {
    error "timing_load: $path is missing"
  }
  return $path
}

# LIBRARIES
# The platform's releases of each group, as the flow reads them.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
    read_liberty [need $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz]
  }
  read_liberty [need $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty [need $lib_dir/fakeram_256x64.lib]
if {$view eq "top"} {
  read_liberty [need $partition_dir/fec_partition_[string tolower $corner].lib]
}

# PHYSICAL VIEWS
# The session links through the database, which wants a master for every cell.
read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [need $platform/lef/fakeram_256x64.lef]
if {$view eq "top"} {
  read_lef [need $partition_dir/fec_partition.lef]
}

# NETLISTS
if {$view eq "partition"} {
  set design fec_partition
  read_verilog [need $partition_dir/final.v]
} else {
  set design karpathos_fec
  if {$view eq "flat"} {
    read_verilog [need $partition_dir/final.v]
  }
  read_verilog [need $top_dir/final.v]
}
link_design -hier $design

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same files. Each
# partition copy gets the partition's own parasitics under its instance path.
proc read_parasitics {} {
  if {$::view eq "partition"} {
    read_spef [need $::partition_dir/final.spef]
    return
  }
  read_spef [need $::top_dir/final.spef]
  if {$::view eq "flat"} {
    foreach instance $::partitions {
      read_spef -path $instance [need $::partition_dir/final.spef]
    }
  }
}
read_parasitics

# CONSTRAINTS
# The SDC measures the mean clock arrival of the routed tree, so the tree counts as
# built and the clocks are propagated.
set ::clock_tree_built 1
if {$view eq "partition"} {
  set sdc_files [list constraints/fec_partition.sdc constraints/fec_partition_scan.sdc]
} else {
  set sdc_files [list constraints/karpathos_fec.sdc constraints/karpathos_fec_scan.sdc]
}
foreach sdc $sdc_files {
  read_sdc [need $sdc]
}
set_propagated_clock [all_clocks]

# The port loads of the SDC count only once the parasitics are read again.
if {$view eq "partition"} {
  read_spef [need $partition_dir/final.spef]
} else {
  read_spef [need $top_dir/final.spef]
}
puts [format "timing_load: %s at %s in %s, %d s" $view $corner $::env(SDC_MODE) [expr {[clock seconds] - $load_start}]]
