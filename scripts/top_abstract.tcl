source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/bands.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_physical
read_db $::env(VIEW_DB)

# RESERVED M6 BANDS
# The bands over the partition rows are routing obstructions of the top, which stop at the edge
# margins. In the abstract they are opened across the whole width, so that the chip's buses can enter
# them from the west and east edges. The margins hold no M6 metal in those bands, and that is checked
# here on every wire, via and pin of the top before the abstract is written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $band_layer} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 -unique $bands]
if {[llength $bands] == 0} {
  error "top abstract: no $band_layer band obstructions in $::env(VIEW_DB)"
}

# Wire shapes name a block via with getVia, special wire boxes with getBlockVia.
proc touches_band_layer {shape block_via} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via == "NULL"} {
      set via [$shape $block_via]
    }
    return [expr {$::band_layer in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
  }
  return [expr {[[$shape getTechLayer] getName] eq $::band_layer}]
}

proc in_band {y_low y_high} {
  foreach band $::bands {
    lassign $band low high
    if {$y_high > $low && $y_low < $high} {
      return 1
    }
  }
  return 0
}

set conflicts {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[touches_band_layer $shape getVia] && [in_band [$shape yMin] [$shape yMax]]} {
        lappend conflicts "[$net getName] at [$shape xMin] [$shape yMin]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[touches_band_layer $box getBlockVia] && [in_band [$box yMin] [$box yMax]]} {
        lappend conflicts "[$net getName] at [$box xMin] [$box yMin]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $band_layer && [in_band [$box yMin] [$box yMax]]} {
        lappend conflicts "pin [$bterm getName] at [$box xMin] [$box yMin]"
      }
    }
  }
}
if {[llength $conflicts] > 0} {
  puts "top abstract: [llength $conflicts] $band_layer shapes inside a reserved band, first [lrange $conflicts 0 4]"
  error "top abstract: the reserved bands are not free"
}
puts "top abstract: [llength $bands] $band_layer bands free across [format %.3f $width] um"

# ABSTRACT
# Obstructions are clipped to the outline as in the partition's abstract, since they reach 23 nm past
# it and would make the chip's last wire to each pin a short.
set raw $results/${design}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set in [open $raw]
set lines [split [read $in] "\n"]
close $in
set out [open $results/$design.lef w]
set inside 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    puts $out $line
    if {$layer eq $band_layer} {
      set low 0
      foreach band $bands {
        lassign $band band_low band_high
        if {$band_low > $low} {
          puts $out [format "     RECT  0.000 %.3f %.3f %.3f ;" [expr {$low / double($dbu)}] $width \
            [expr {$band_low / double($dbu)}]]
        }
        set low $band_high
      }
      puts $out [format "     RECT  0.000 %.3f %.3f %.3f ;" [expr {$low / double($dbu)}] $width $height]
    }
    continue
  }
  if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
    if {$layer eq $band_layer} {
      continue
    }
    set line [format "%s%.3f %.3f %.3f %.3f ;" $lead [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
      [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
  }
  puts $out $line
}
close $out
file delete $raw
