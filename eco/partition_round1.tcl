source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(ECO_SCRIPTS)/eco_steps.tcl

set stage partition_round1
eco_load $::env(ECO_INPUT)
eco_extract ${stage}_start
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set snapshot [eco_snapshot]
set start [clock seconds]
global_route -start_incremental

# SETUP REPAIR
# At 833.3 ps the base keeps 8 ps, and its 172 ends within 30 ps are all reg-to-reg paths of the cores.
# Sizing and Vt swaps take them to 30 ps. No pin is swapped, no gate cloned and no logic rebuilt, so
# that the netlist keeps the structure that the equivalence proof and the frozen logic expect.
repair_timing -setup -setup_margin 30 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# HOLD REPAIR
# Hold is met at both corners with the flow's margins, so only ends that the setup edits break are
# mended. A margin just under zero keeps the repair from padding ends that already meet hold.
repair_timing -hold -hold_margin -0.1
puts "repair: [expr {[clock seconds] - $start}] s"

# LEGALIZE AND ROUTE
eco_legalize $snapshot
eco_reroute $snapshot $stage
puts "round: [expr {[clock seconds] - $start}] s"

eco_save $stage
eco_extract $stage
