# NET TRACING
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock port behind a clock pin, through buffers, inverters and clock gates. A gated clock belongs to
# its master.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# First stage of a synchronizer, whose only load must stay the second stage.
proc is_first_sync_stage {inst} {
  return [regexp {(^|\.)u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*\.stage\\?\[0\\?\]} [$inst getName]]
}

# ORDER BY LOCATION
# Flops are dealt into vertical strips of equal count, west to east. Each strip is walked north along
# its west half and back south along its east half, so a chain starts and ends near the south edge,
# where the scan pins are.
proc order_by_location {insts count} {
  set items {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend items [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set items [lsort -integer -index 1 $items]
  set total [llength $items]
  set chains {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * $total / $count}]
    set strip [lrange $items $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set chain [lmap item [concat $north $south] {lindex $item 0}]
    # A synchronizer's first stage never ends a chain or a segment.
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [is_first_sync_stage [lindex $chain $last]]} {
      set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
      incr last -1
    }
    lappend chains $chain
  }
  return $chains
}

# Net that leaves a flop's QN, made if the output was open.
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $output connect $net
  }
  return $net
}

# Net behind a port through the input buffers that placement put on it.
proc port_net_after_buffers {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# The scan outputs leave the netlist tied low through a buffer each. The buffer nearest the tie is
# given the chain's last flop instead, and ties left without a load are removed.
proc connect_scan_output {port net} {
  set block [ord::get_db_block]
  set at [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $at]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set source [net_driver [$input getNet]]
    if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $net
      return
    }
    set at [$input getNet]
  }
  error "scan stitch: $port is not driven by a tied buffer"
}

proc remove_idle_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set idle 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [llength [net_loads $net]] + [llength [$net getBTerms]] > 0} {
        set idle 0
      }
    }
    if {$idle} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# STITCH
# Chains 0 to core_chains-1 take the clk_core flops and the next one the clk_ring flops. In a partition a
# chain runs from scan_in[k] to scan_out[k]. At the top (block given) the top's flops form a segment
# from scan_in[k] to the block's scan_in[k], and the netlist carries the chain on through the blocks.
proc stitch_scan_chains {core_chains report {block_inst ""} {block_report ""}} {
  set block [ord::get_db_block]
  set flops {clk_core {} clk_ring {}}
  set strays {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
      lappend strays "[$inst getName] ($root)"
      continue
    }
    dict lappend flops $root $inst
  }
  if {[llength $strays] > 0} {
    error "scan stitch: [llength $strays] flops on no known clock, such as [lrange $strays 0 3]"
  }
  set chains [order_by_location [dict get $flops clk_core] $core_chains]
  lappend chains {*}[order_by_location [dict get $flops clk_ring] 1]

  set block_lengths {}
  if {$block_report ne ""} {
    set in [open $block_report]
    foreach line [split [read $in] "\n"] {
      if {[regexp {^([0-9]+)\s+\S+\s+([0-9]+)\s} $line -> chain length]} {
        dict set block_lengths $chain $length
      }
    }
    close $in
  }

  set out [open $report w]
  puts $out "chain clock length segment first last"
  set order [open [file rootname $report].order w]
  puts $order "chain position instance"
  set k 0
  foreach chain $chains {
    set clock [expr {$k < $core_chains ? "clk_core" : "clk_ring"}]
    set input [port_net_after_buffers "scan_in\[$k\]"]
    if {$block_inst ne ""} {
      set pin [[$block findInst $block_inst] findITerm "scan_in\[$k\]"]
      if {[$pin getNet] != $input} {
        error "scan stitch: scan_in\[$k\] does not reach $block_inst"
      }
      $pin disconnect
    }
    set previous $input
    set position 0
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
      puts $order "$k $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    if {$block_inst ne ""} {
      $pin connect $previous
    } else {
      connect_scan_output "scan_out\[$k\]" $previous
    }
    set length [llength $chain]
    if {$block_inst ne ""} {
      if {![dict exists $block_lengths $k]} {
        error "scan stitch: $block_report has no chain $k"
      }
      set length [expr {$length + 6 * [dict get $block_lengths $k]}]
    }
    puts $out [format "%d %s %d %d %s %s" $k $clock $length [llength $chain] \
      [string map {\\ {}} [[lindex $chain 0] getName]] [string map {\\ {}} [[lindex $chain end] getName]]]
    incr k
  }
  close $order
  close $out
  remove_idle_ties
  puts "scan stitch: [llength $chains] chains, [llength [dict get $flops clk_core]] clk_core and [llength [dict get $flops clk_ring]] clk_ring flops ($report)"
}
