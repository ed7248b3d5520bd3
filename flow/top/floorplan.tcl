source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/bands.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_physical
read_timing SS
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SIZE
# Partitions in two rows of three with channels snapped down to the pin grid. The spine takes the top's
# own cells at a low density, and is grown until the two rows' band patterns fall on one M6 pitch.
set partition [$db findMaster $partition_master]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set channel [expr {floor($channel_width / $x_step) * $x_step}]
set row_width [expr {3 * $partition_width + 2 * $channel}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set spine [expr {max($spine_min_height, $cell_area / $spine_density / $row_width)}]
set spine [expr {ceil(($partition_height + $spine) / $band_pitch) * $band_pitch - $partition_height}]
set width [expr {$row_width + 2 * $edge_margin}]
set height [expr {2 * $partition_height + $spine + 2 * $edge_margin}]
set south_y $edge_margin
set north_y [expr {$edge_margin + $partition_height + $spine}]
puts [format "floorplan: partition %.3f x %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um, top cells %.1f um2" \
  $partition_width $partition_height $channel $spine $width $height $cell_area]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# P0 to P2 form the north row as drawn and P3 to P5 the south row mirrored, so both face the spine.
for {set k 0} {$k < 6} {incr k} {
  set inst [$block findInst u_partition_$k]
  if {$inst == "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "floorplan: no partition u_partition_$k"
  }
  set column [expr {$k % 3}]
  set x [expr {$edge_margin + $column * ($partition_width + $channel)}]
  if {$k < 3} {
    place_macro -macro_name u_partition_$k -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name u_partition_$k -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# PINS
proc expand_ports {groups} {
  set pins {}
  foreach group $groups {
    set pins [concat $pins [port_bits $group]]
  }
  return $pins
}

proc place_pin_row {pins edge centre step layers} {
  set tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
  set first [expr {$centre - ([llength $pins] - 1) * $step / 2.0}]
  set k 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$k % 2}]]
    lassign [dict get $tracks $layer] offset pitch
    set along [expr {$offset + round(($first + $k * $step - $offset) / $pitch) * $pitch}]
    set wide [expr {$layer eq "M3" ? 0.018 : ($layer eq "M6" ? 0.032 : 0.024)}]
    switch $edge {
      west {place_pin -pin_name $pin -layer $layer -location [list 0.24 $along] -pin_size [list 0.48 $wide]}
      east {place_pin -pin_name $pin -layer $layer -location [list [expr {$::width - 0.24}] $along] -pin_size [list 0.48 $wide]}
      south {place_pin -pin_name $pin -layer $layer -location [list $along 0.24] -pin_size [list $wide 0.48]}
    }
    incr k
  }
}

set spine_centre [expr {$south_y + $partition_height + $spine / 2.0}]
set channel_centre [expr {$edge_margin + $partition_width + $channel / 2.0}]
set west [expand_ports $west_pins]
set east [expand_ports $east_pins]
set south [expand_ports $south_pins]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ni $west && $name ni $east && $name ni $south} {
    error "floorplan: port $name has no edge"
  }
}
if {([llength $south] - 1) * $south_pin_step > $channel} {
  error "floorplan: [llength $south] south pins do not fit below the $channel um channel"
}
place_pin_row $west west $spine_centre $side_pin_step $side_pin_layers
place_pin_row $east east $spine_centre $side_pin_step $side_pin_layers
place_pin_row $south south $channel_centre $south_pin_step $south_pin_layers

# BANDS
# The partitions' bands continue through the channels, so that a bus crosses a whole row.
set spans [band_spans $partition_height]
create_band_obstructions $edge_margin [expr {$edge_margin + $row_width}] $north_y $spans
create_band_obstructions $edge_margin [expr {$edge_margin + $row_width}] $south_y $spans 1 $partition_height

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# SCAN
swap_scan_flops

# GRID
source $::env(FLOW_DIR)/top/pdn.tcl

save_stage 1_floorplan
