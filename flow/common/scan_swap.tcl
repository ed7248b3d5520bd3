# Swap every plain flop for its scan twin. Scan enable goes to the scan_en port. Until the chains are
# stitched by location after the first placement, each flop's scan input takes its own output, which
# costs no cell where a tie on every flop would add one cell per flop.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set twins {
    DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
    DFFLQNx1_ASAP7_75t_ SDFLx1_ASAP7_75t_
    DFFLQNx2_ASAP7_75t_ SDFLx2_ASAP7_75t_
    DFFLQNx3_ASAP7_75t_ SDFLx3_ASAP7_75t_
  }

  set enable [$block findNet scan_en]
  if {$enable == "NULL"} {
    error "scan swap: the design has no scan_en net"
  }
  set swapped 0
  set missing {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]Q[N]?x[0-9]+_ASAP7_75t_)([RLS]+)$} $master -> stem vt]} {
      continue
    }
    if {![dict exists $twins $stem]} {
      lappend missing "[$inst getName] ($master)"
      continue
    }
    set twin [$db findMaster [dict get $twins $stem]$vt]
    if {$twin == "NULL"} {
      lappend missing "[$inst getName] ($master)"
      continue
    }
    lappend flops $inst $twin
  }
  if {[llength $missing] > 0} {
    error "scan swap: [llength $missing] flops have no scan twin, such as [lrange $missing 0 4]"
  }

  # The twin has two more pins, so the flop is rebuilt under its own name rather than swapped in place.
  foreach {inst twin} $flops {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    set output [$flop findITerm QN]
    if {[$output getNet] == "NULL"} {
      [odb::dbNet_create $block ${name}_scan_loop] setSigType SIGNAL
      $output connect [$block findNet ${name}_scan_loop]
    }
    [$flop findITerm SI] connect [$output getNet]
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}
