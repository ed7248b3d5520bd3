# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the registers. Their clock
# pins leave the net before the tree is built and join a leaf of the register tree after it.
proc detach_macro_clocks {master pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    lappend detached [list $inst $pin [$net getName]]
    $iterm disconnect
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# Leaf nets below a clock net, through the tree's buffers but not through gates, as {net x y} with the
# place of the leaf driver.
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^SDF|^DFF} $master]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver $iterm
        }
      }
      if {$driver ne ""} {
        lassign [$driver getAvgXY] ok x y
        lappend leaves [list $current $x $y]
      }
    }
  }
  return $leaves
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst pin name
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves [$block findNet $name]] {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no register leaf below $name for [$inst getName]"
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its driver" [$inst getName] $pin [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# TREE FIGURES
proc report_clock_tree {stage} {
  report_clock_skew -digits 1 > $::reports/$stage.clock.rpt
  report_clock_latency -digits 1 >> $::reports/$stage.clock.rpt
  report_clock_skew -digits 1
}
