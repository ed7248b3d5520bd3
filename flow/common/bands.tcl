set band_layer M6
set band_pitch 9.6
set band_width 3.2
set band_strap_width 0.544
set band_strap_spacing 1.712

# Bands that fit in a height, centred, as {low high} pairs from the bottom.
proc band_spans {height} {
  set count [expr {int(($height + $::band_pitch - $::band_width) / $::band_pitch)}]
  set used [expr {($count - 1) * $::band_pitch + $::band_width}]
  set first [expr {round(($height - $used) / 2.0 / 0.064) * 0.064}]
  set spans {}
  for {set k 0} {$k < $count} {incr k} {
    set low [expr {$first + $k * $::band_pitch}]
    lappend spans [list $low [expr {$low + $::band_width}]]
  }
  return $spans
}

# Offset of the first VDD strap: the pair sits in the middle of the gap above each band.
proc band_strap_offset {height} {
  set first [lindex [band_spans $height] 0 0]
  set gap [expr {$::band_pitch - $::band_width}]
  set pair [expr {2 * $::band_strap_width + $::band_strap_spacing}]
  set offset [expr {$first + $::band_width + ($gap - $pair) / 2.0}]
  while {$offset - $::band_pitch > 0} {
    set offset [expr {$offset - $::band_pitch}]
  }
  return $offset
}

proc create_band_obstructions {x_low x_high y_low spans {mirrored 0} {height 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::band_layer]
  foreach span $spans {
    lassign $span low high
    if {$mirrored} {
      set band_low [expr {$y_low + $height - $high}]
      set band_high [expr {$y_low + $height - $low}]
    } else {
      set band_low [expr {$y_low + $low}]
      set band_high [expr {$y_low + $high}]
    }
    odb::dbObstruction_create $block $layer \
      [expr {round($x_low * $dbu)}] [expr {round($band_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($band_high * $dbu)}]
  }
}
