source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/partition/settings.tcl

# One corner a session, so that each view carries its own clock-to-output, and no driving cell on the
# ports, which would be counted into every arc. Views of the routed database take its extracted wires
# and its built tree. The enable stays free, so that the views keep the scan arcs for shift at the top.
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_physical
read_timing $corner
read_db $results/$stage.odb
source $platform/setRC.tcl
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILES)
  read_spef $results/final.spef
} else {
  read_constraints $::env(SDC_FILES)
  estimate_parasitics -placement
}

set name [string tolower $corner]
write_timing_model -library_name ${design}_${name}_${stage} $results/${design}_${name}.lib
# The abstract's obstructions reach 23 nm past the outline on every layer, which makes the top's wires
# to the pins shorts just outside the partition. They are clipped to the outline.
proc clip_obstructions {file width height} {
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $file w]
  set inside 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    }
    if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
      set line [format "%s%.3f %.3f %.3f %.3f ;" $lead [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    puts $out $line
  }
  close $out
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  clip_obstructions $results/$design.lef [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]
}
