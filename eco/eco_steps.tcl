# START
# The round reads the database before it with the flow's constraints behind the tree. The enable
# stays free, so that hold repair sees the shift paths too.
proc eco_load {database} {
  read_physical
  read_timing_corners
  read_db $database
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILES)
  source $::env(FLOW_DIR)/common/flow_sdc.tcl
  source $::platform/setRC.tcl
}

# Extraction of the routed wires, read at both corners, and the stage reports.
proc eco_extract {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/$stage.spef
  read_spef -corner SS $::reports/$stage.spef
  read_spef -corner FF $::reports/$stage.spef
  file delete $::reports/$stage.spef
  report_stage_timing $stage
  report_stage_hold $stage {SS FF}
}

# ROUND
# A round opens on the database before it: the place-and-route tool's own settings where the make
# include names a hook, the stage reports of the start, the flow's cell and layer settings, a snapshot
# of every instance, and incremental global routing. It returns the snapshot.
proc eco_round_open {stage} {
  eco_load $::env(ECO_INPUT)
  if {[info exists ::env(PNR_HOOK)]} {
    uplevel #0 [list source $::env(PNR_HOOK)]
  }
  eco_extract ${stage}_start
  set_dont_use $::flow_dont_use
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set snapshot [eco_snapshot]
  global_route -start_incremental
  return $snapshot
}

# A round closes by legalizing and rerouting what its edits touched, then saves and extracts.
proc eco_round_close {stage snapshot start} {
  eco_legalize $snapshot
  eco_reroute $snapshot $stage
  puts "round: [expr {[clock seconds] - $start}] s"
  eco_save $stage
  eco_extract $stage
}

# CHANGES
# Name, master and place of every instance before the edits.
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Instances that the edits added or gave another master.
proc eco_changed_insts {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# LEGALIZATION
# Every instance that the edits left alone is LOCKED while the placer legalizes, so that only new and
# resized cells move, and PLACED again after it. Fixed instances (macros, taps) keep their status.
proc eco_legalize {snapshot} {
  set held {}
  set changed [eco_changed_insts $snapshot]
  foreach inst $changed {
    set skip([$inst getName]) 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists skip([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  puts "eco: [llength $changed] new or resized instances to legalize, [llength $held] held in place"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ROUTING
# Nets on the pins of every new, resized or moved instance lose their wires, and the router joins
# them again from fresh guides.
proc eco_touched_nets {snapshot} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc eco_reroute {snapshot stage} {
  set nets [eco_touched_nets $snapshot]
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed of [llength $nets] touched nets destroyed"
  global_route -end_incremental -congestion_report_file $::reports/$stage.congestion.rpt
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $::reports/$stage.drc.rpt -verbose 1
}

# OUTPUTS
# The netlist leaves out the taps, as the flow's final netlist does, for the equivalence of each round.
proc eco_save {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::results/$stage.v
}
