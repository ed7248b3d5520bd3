set level $::env(CHECK_LEVEL)
set part $::env(CHECK_PART)
set flow $::env(FLOW_DIR)
source $flow/common/bands.tcl
source $flow/common/scan_stitch.tcl
source $flow/$level/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set failures 0

proc report {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc near {a b {tolerance 0.002}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Every signal pin with its layer and box in microns.
proc signal_pins {} {
  set pins {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend pins [list [$bterm getName] none 0 0 0 0]
    }
  }
  return $pins
}

# Reserved M6 bands as {low high x_low x_high}, bottom to top.
proc band_boxes {} {
  set boxes {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $::band_layer} {
      lappend boxes [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
    }
  }
  return [lsort -real -index 0 $boxes]
}

proc check_bands {x_low x_high y_low y_high what} {
  set share 0.0
  set widest 0.0
  set short 0
  foreach box [band_boxes] {
    lassign $box low high left right
    if {$high <= $y_low || $low >= $y_high || $right <= $x_low || $left >= $x_high} {
      continue
    }
    set share [expr {$share + $high - $low}]
    set widest [expr {max($widest, $high - $low)}]
    if {$left > $x_low + 0.001 || $right < $x_high - 0.001} {
      incr short
    }
  }
  set share [expr {$share / ($y_high - $y_low)}]
  report [expr {abs($share - 1.0 / 3.0) <= 0.02}] \
    [format "%s: M6 band share %.1f%% (one third within 2 points)" $what [expr {100 * $share}]]
  report [expr {$widest > 0 && $widest <= 10.0}] [format "%s: widest M6 band %.2f um (at most 10 um)" $what $widest]
  report [expr {$short == 0}] "$what: every M6 band spans the full width ($short short)"
}

# No M6 supply wire may sit inside a band.
proc check_straps_clear_of_bands {} {
  set bands [band_boxes]
  set inside 0
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $::band_layer} {
          continue
        }
        foreach band $bands {
          lassign $band low high left right
          if {[um [$box yMax]] > $low + 0.001 && [um [$box yMin]] < $high - 0.001 \
              && [um [$box xMax]] > $left && [um [$box xMin]] < $right} {
            incr inside
          }
        }
      }
    }
  }
  report [expr {$inside == 0}] "no M6 supply wire inside a band ($inside found)"
}

proc check_scan {} {
  set plain 0
  set scan 0
  set example ""
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Q} $master]} {
      incr plain
      set example "[$inst getName] ($master)"
    } elseif {[regexp {^SDF[HL]x} $master]} {
      incr scan
    }
  }
  report [expr {$plain == 0 && $scan > 0}] "scan flops swapped: $scan scan flops, $plain plain $example"
}

# Each chain is traced back from scan_out[k] through flops, buffers and partitions to scan_in[k].
proc trace_chain {k} {
  set net [[$::block findBTerm "scan_out\[$k\]"] getNet]
  set flops {}
  set blocks {}
  for {set steps 0} {$steps < 200000} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $flops $blocks]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "undriven [$net getName]" $flops $blocks]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[$master isBlock] && [[$driver getMTerm] getName] eq "scan_out\[$k\]"} {
      lappend blocks [$inst getName]
      set net [[$inst findITerm "scan_in\[$k\]"] getNet]
    } elseif {[regexp {^BUF|^HB|^INV} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName] ([$master getName])" $flops $blocks]
    }
    if {$net == "NULL"} {
      return [list "open input of [$inst getName]" $flops $blocks]
    }
  }
  return [list "no end after $steps steps" $flops $blocks]
}

proc check_scan_chains {ring_order} {
  set on_chain {}
  set core_lengths {}
  for {set k 0} {$k < 9} {incr k} {
    lassign [trace_chain $k] start flops blocks
    set clock [expr {$k < 8 ? "clk_core" : "clk_ring"}]
    set mixed 0
    foreach inst $flops {
      dict incr on_chain [$inst getName]
      if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
        incr mixed
      }
    }
    set last [lindex $flops 0]
    set ends_on_sync [expr {$last ne "" && [is_first_sync_stage $last]}]
    report [expr {$start eq "scan_in\[$k\]" && [llength $flops] > 0 && $mixed == 0 && !$ends_on_sync && $blocks eq $ring_order}] \
      "scan chain $k from $start: [llength $flops] flops on $clock ($mixed on another clock), partitions {$blocks}, last flop [expr {$ends_on_sync ? "a synchronizer's first stage" : "clear"}]"
    if {$k < 8} {
      lappend core_lengths [llength $flops]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  report [expr {$spread <= 1}] "clk_core chains balanced (lengths from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths])"
  set off 0
  set twice 0
  set example ""
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    if {![dict exists $on_chain [$inst getName]]} {
      incr off
      set example [$inst getName]
    } elseif {[dict get $on_chain [$inst getName]] > 1} {
      incr twice
    }
  }
  report [expr {$off == 0 && $twice == 0}] "every scan flop on exactly one chain ($off on none, such as $example; $twice on several)"
}

proc check_routing_layers {highest} {
  set allowed [layer_number $highest]
  report [expr {[layer_number $::max_routing_layer] <= $allowed}] \
    "flow settings route signals up to $::max_routing_layer (at most $highest)"
  set above 0
  foreach pin [signal_pins] {
    if {[lindex $pin 1] eq "none" || [layer_number [lindex $pin 1]] > $allowed} {
      incr above
    }
  }
  # Routed signal wires are counted in the DEF's NETS section, layer by layer.
  set in [open $::env(CHECK_DEF)]
  set text [read $in]
  close $in
  set start [string first "\nNETS " $text]
  if {$start >= 0} {
    set section [string range $text $start [string first "\nEND NETS" $text $start]]
    foreach layer [$::tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $allowed} {
        incr above [regexp -all "(ROUTED|NEW|FIXED|COVER) [$layer getName] " $section]
      }
    }
  }
  report [expr {$above == 0}] "no signal pin or wire above $highest ($above found)"
}

# Cells and macros over the core, leaving out taps and fill.
proc utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$::block getCoreArea]
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}

# Rows must keep the halo clear around every macro.
proc check_keepouts {halo} {
  set intrusions 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $halo + 0.01}]
    set y0 [expr {[um [$box yMin]] - $halo + 0.01}]
    set x1 [expr {[um [$box xMax]] + $halo - 0.01}]
    set y1 [expr {[um [$box yMax]] + $halo - 0.01}]
    foreach row [$::block getRows] {
      set r [$row getBBox]
      if {[um [$r xMax]] > $x0 && [um [$r xMin]] < $x1 && [um [$r yMax]] > $y0 && [um [$r yMin]] < $y1} {
        incr intrusions
      }
    }
  }
  report [expr {$intrusions == 0}] "rows keep a $halo um halo around every macro ($intrusions rows inside)"
}

# ---------------------------------------------------------------- PARTITION
proc check_partition_floorplan {} {
  set util [utilization]
  if {[info exists ::outline_width]} {
    report [expr {[near $::die_width $::outline_width] && [near $::die_height $::outline_height]}] \
      [format "outline %.3f x %.3f um as set (%.3f x %.3f um)" $::die_width $::die_height $::outline_width $::outline_height]
    report [expr {$util >= $::min_utilization}] \
      [format "utilization at floorplan %.1f%% (at least %.0f%%)" [expr {100 * $util}] [expr {100 * $::min_utilization}]]
  } else {
    report [expr {abs($util - $::target_utilization) <= 0.015}] \
      [format "utilization at floorplan %.1f%% (target %.0f%% within 1.5 points)" [expr {100 * $util}] [expr {100 * $::target_utilization}]]
  }
  check_die_area
}

# Die area against the settings' bound, where a level has one.
proc check_die_area {} {
  if {![info exists ::max_die_area]} {
    return
  }
  set area [expr {$::die_width * $::die_height}]
  report [expr {$area <= $::max_die_area}] [format "die area %.1f um2 (at most %.0f um2)" $area $::max_die_area]
}

# With pin_index_order set, the bits of every bus stand in index order along their edge: by x on the
# south and north edges, by y on the west and east edges.
proc check_pin_order {} {
  if {![info exists ::pin_index_order] || !$::pin_index_order} {
    return
  }
  set buses {}
  foreach pin [signal_pins] {
    lassign $pin name layer x0 y0 x1 y1
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
      continue
    }
    set side [expr {[near $x0 0.0] || [near $x1 $::die_width] ? "y" : "x"}]
    set along [expr {$side eq "y" ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    dict lappend buses $bus [list $index $along]
  }
  set wrong {}
  dict for {bus bits} $buses {
    set previous ""
    foreach bit [lsort -integer -index 0 $bits] {
      lassign $bit index along
      if {$previous ne "" && $along <= $previous} {
        lappend wrong "$bus\[$index\]"
        break
      }
      set previous $along
    }
  }
  report [expr {[dict size $buses] > 0 && [llength $wrong] == 0}] \
    "bus bits in index order along their edge ([dict size $buses] buses, [llength $wrong] out of order [lrange $wrong 0 3])"
}

proc check_partition_placed {} {
  set aspect [expr {$::die_height / $::die_width}]
  report [expr {abs($aspect - $::aspect_ratio) <= 0.05}] \
    [format "aspect %.3f (height over width, target %.2f within 0.05), %.3f x %.3f um" $aspect $::aspect_ratio $::die_width $::die_height]

  # Macros
  set columns {c {} x {}}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    set name [$inst getName]
    if {[regexp {(^|[/._])c_?[0-2]([/._]|$)} $name]} {
      dict lappend columns c $inst
    } elseif {[regexp {(^|[/._])x_?[0-2]([/._]|$)} $name]} {
      dict lappend columns x $inst
    } else {
      report 0 "macro $name is neither a C nor an X array"
    }
  }
  foreach column {c x} orient {MY R0} edge {west east} {
    set insts [dict get $columns $column]
    report [expr {[llength $insts] == 3}] "three [string toupper $column] macros ([llength $insts] found)"
    set tops {}
    foreach inst $insts {
      set box [$inst getBBox]
      set flush [expr {$edge eq "west" ? [near [um [$box xMin]] 0.0] : [near [um [$box xMax]] $::die_width]}]
      report [expr {$flush && [$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getName] flush with the $edge edge in $orient and fixed (at [format %.3f [um [$box xMin]]], [$inst getOrient])"
      lappend tops [um [$box yMax]]
    }
    set tops [lsort -real -decreasing $tops]
    set stacked [expr {[llength $tops] == 3}]
    foreach top $tops k {0 1 2} {
      if {$top eq "" || ![near $top [expr {$::die_height - (42.0 + $::macro_gap) * $k}]]} {
        set stacked 0
      }
    }
    report $stacked "[string toupper $column] column stacked from the north edge (tops $tops)"
  }
  check_keepouts $::macro_halo

  # Pins
  set wrong {}
  set xs {}
  set clocks {}
  foreach pin [signal_pins] {
    lassign $pin name layer x0 y0 x1 y1
    if {$layer ni $::pin_layers || ![near $y0 0.0]} {
      lappend wrong "$name ($layer at y [format %.3f $y0])"
    }
    lappend xs [expr {($x0 + $x1) / 2.0}]
    if {[string match clk_* $name]} {
      lappend clocks [expr {($x0 + $x1) / 2.0}]
    }
  }
  report [expr {[llength $wrong] == 0}] "every signal pin on the south edge on $::pin_layers ([llength $wrong] off, [lrange $wrong 0 3])"
  set middle [expr {$::die_width / 2.0}]
  set mean [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  report [expr {abs($mean - $middle) <= 2.0}] [format "pins centred on the edge (mean x %.2f, middle %.2f)" $mean $middle]
  set far 0
  foreach x $clocks {
    if {abs($x - $middle) > 2.0} {
      incr far
    }
  }
  report [expr {[llength $clocks] == 2 && $far == 0}] "clock pins within 2 um of the middle ($clocks)"
  check_pin_order

  # Bands and layers
  check_bands 0 $::die_width 0 $::die_height "partition"
  check_straps_clear_of_bands
  check_routing_layers M6
  check_scan
  check_scan_chains {}
}

# ---------------------------------------------------------------- TOP
proc partition_instances {} {
  set insts {}
  foreach k {0 1 2 3 4 5} {
    set inst [$::block findInst u_partition_$k]
    if {$inst != "NULL" && [[$inst getMaster] getName] eq $::partition_master} {
      lappend insts $inst
    }
  }
  return $insts
}

proc check_top_floorplan {} {
  set insts [partition_instances]
  report [expr {[llength $insts] == 6}] "six partitions ([llength $insts] found)"
  if {[llength $insts] != 6} {
    return
  }
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
  # North row P0 to P2 in R0 and south row P3 to P5 in MX, each from west to east.
  foreach row {{0 1 2 R0} {3 4 5 MX}} {
    lassign $row a b c orient
    set ok 1
    set channels {}
    foreach k [list $a $b $c] {
      if {[lindex $boxes $k 4] ne $orient || ![near [lindex $boxes $k 1] [lindex $boxes $a 1]]} {
        set ok 0
      }
    }
    foreach left [list $a $b] right [list $b $c] {
      set channel [expr {[lindex $boxes $right 0] - [lindex $boxes $left 2]}]
      lappend channels [format %.3f $channel]
      if {$channel <= 0 || $channel > $::channel_width + 0.001} {
        set ok 0
      }
    }
    report $ok "row P$a to P$c in $orient, west to east, channels $channels um (at most $::channel_width)"
  }
  set spine [expr {[lindex $boxes 0 1] - [lindex $boxes 3 3]}]
  report [expr {$spine > 0}] [format "north row above the south row with a %.2f um spine between them" $spine]
  report [expr {[tcl::mathop::+ {*}[lmap inst $insts {expr {[$inst getPlacementStatus] in {FIRM LOCKED}}}]] == 6}] "partitions fixed"
  check_keepouts $::partition_halo

  # Pins
  set p3 [lindex $boxes 3]
  set p4 [lindex $boxes 4]
  set channel_low [lindex $p3 2]
  set channel_high [lindex $p4 0]
  set wrong {}
  foreach pin [signal_pins] {
    lassign $pin name layer x0 y0 x1 y1
    if {[regexp {^llr_in_} $name]} {
      set ok [near $x0 0.0]
    } elseif {[regexp {^dec_out_} $name]} {
      set ok [near $x1 $::die_width]
    } else {
      set ok [expr {[near $y0 0.0] && $x0 >= $channel_low && $x1 <= $channel_high}]
    }
    if {!$ok} {
      lappend wrong "$name ($layer [format %.2f,%.2f $x0 $y0])"
    }
  }
  report [expr {[llength $wrong] == 0}] "LLR input west, output east, the rest south below the P3-P4 channel ([llength $wrong] off, [lrange $wrong 0 3])"
  check_pin_order
  check_die_area

  # Bands over each row, partitions and channels alike
  foreach row {{0 2} {3 5}} {
    lassign $row a c
    check_bands [lindex $boxes $a 0] [lindex $boxes $c 2] [lindex $boxes $a 1] [lindex $boxes $a 3] "row P$a to P$c"
  }
  check_straps_clear_of_bands
  check_routing_layers M7
  check_scan
  if {$::part eq "placed"} {
    check_scan_chains {u_partition_3 u_partition_4 u_partition_5 u_partition_2 u_partition_1 u_partition_0}
  }
}

if {$level eq "partition"} {
  if {$part eq "floorplan"} {
    check_partition_floorplan
  } else {
    check_partition_placed
  }
} else {
  check_top_floorplan
}

if {$failures > 0} {
  puts "check_floorplan: $level $part: $failures checks failed"
  exit 1
}
puts "check_floorplan: $level $part: all checks passed"
exit 0
