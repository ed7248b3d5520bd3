# Structural checks of a routed level for CI: constraints, supplies, routing and macros.
set platform $::env(PLATFORM_DIR)
set level $::env(GATE_LEVEL)
set build $::env(BUILD_DIR)

# VIEWS
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "karpathos_fec"} {
  read_lef $build/fec_partition/fec_partition.lef
  read_liberty $build/fec_partition/fec_partition_ss.lib
}
read_def $build/$level/final.def

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(GATE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
puts "gate: check_setup follows"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "gate: check_setup done"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      if {[$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "gate: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
puts "gate: unconnected_supply_pins $unconnected"

# ROUTING
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "gate: unrouted net [$net getName]"
    }
  }
}
puts "gate: unrouted_nets $unrouted"

# MACROS
set die [$block getDieArea]
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    incr illegal
    puts "gate: illegal macro [$inst getName] [$inst getPlacementStatus]"
  }
}
puts "gate: illegal_macros $illegal"
