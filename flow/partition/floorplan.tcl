source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/bands.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/partition/settings.tcl

read_physical
read_timing SS
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SIZE
# Flops count at the area of their scan twins, so that the core is sized for the netlist after the swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
# A derivative may fix the outline in its settings; otherwise the core is sized from the target
# utilization and aspect ratio.
if {[info exists outline_width] && [info exists outline_height]} {
  set width $outline_width
  set height $outline_height
  if {abs($width / $width_step - round($width / $width_step)) > 1e-6
      || abs($height / $height_step - round($height / $height_step)) > 1e-6} {
    error "floorplan: outline $width x $height um is off the $width_step x $height_step um grid"
  }
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set width [expr {round(sqrt($core_area / $aspect_ratio) / $width_step) * $width_step}]
  set height [expr {round($core_area / $width / $height_step) * $height_step}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
# The C column stands against the west edge mirrored, so that its pins face the core, and the X column
# against the east edge as drawn. Both start at the north edge.
set columns {c {} x {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[/._])c_?[0-2]([/._]|$)} $name]} {
    dict lappend columns c $name
  } elseif {[regexp {(^|[/._])x_?[0-2]([/._]|$)} $name]} {
    dict lappend columns x $name
  } else {
    error "floorplan: macro $name is neither a C nor an X array"
  }
}
foreach column {c x} {
  if {[llength [dict get $columns $column]] != 3} {
    error "floorplan: expected three [string toupper $column] macros, found [dict get $columns $column]"
  }
}
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
foreach name [lsort -dictionary [dict get $columns c]] k {0 1 2} {
  set y [expr {$height - ($k + 1) * $macro_height - $k * $macro_gap}]
  place_macro -macro_name $name -location [list 0 $y] -orientation MY -exact
}
foreach name [lsort -dictionary [dict get $columns x]] k {0 1 2} {
  set y [expr {$height - ($k + 1) * $macro_height - $k * $macro_gap}]
  place_macro -macro_name $name -location [list [expr {$width - $macro_width}] $y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
set pins {}
foreach group $pin_order {
  set pins [concat $pins [port_bits $group]]
}
foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig ne "POWER" && $sig ne "GROUND" && [lsearch -exact $pins [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no place in the pin order"
  }
}
set span [expr {([llength $pins] - 1) * $pin_step}]
set first [expr {$width / 2.0 - $span / 2.0}]
set tracks {M3 {0.009 0.036} M5 {0.012 0.048}}
set k 0
foreach pin $pins {
  set layer [lindex $pin_layers [expr {$k % 2}]]
  lassign [dict get $tracks $layer] offset pitch
  set x [expr {$offset + round(($first + $k * $pin_step - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer $layer -location [list $x 0.24] -pin_size [list [expr {$layer eq "M5" ? 0.024 : 0.018}] 0.48]
  incr k
}
puts "floorplan: [llength $pins] pins on the south edge from [format %.3f $first] to [format %.3f [expr {$first + $span}]] um"

# BANDS
create_band_obstructions 0 $width 0 [band_spans $height]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN
swap_scan_flops

# GRID
source $::env(FLOW_DIR)/partition/pdn.tcl

save_stage 1_floorplan
