source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/ports.tcl

load_stage 2_place {SS FF}
# The place-and-route tool's own settings, where the make include names a hook.
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $flow_dont_use
set start [clock seconds]

# CLOCK WIRES
set_wire_rc -clock -layer $clock_wire_layer

# TREE
# The clocks enter on the south edge below the channel between P3 and P4 and climb it to the spine.
# Each partition's clock pin counts with the insertion delay that its view reports, so the top's own
# registers are clocked with the partitions' registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -apply_ndr root_only
puts "clock tree: [expr {[clock seconds] - $start}] s"

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
source $::env(FLOW_DIR)/common/flow_sdc.tcl
estimate_parasitics -placement
report_clock_tree 3_cts
report_clock_latency -include_internal_latency -digits 1 >> $reports/3_cts.clock.rpt

# REPAIR
# Hold waits for global route. Repaired here, on placement estimates, it put buffers into the ready's
# fanout to the output registers that routed timing did not need (T8, T9).
repair_timing -setup -setup_margin $setup_margin
buffer_bare_inputs
detailed_placement
check_placement -verbose
puts "repair: [expr {[clock seconds] - $start}] s"

# TIMING
estimate_parasitics -placement
report_stage_timing 3_cts
report_stage_hold 3_cts {SS FF}
report_design_area
puts "clock tree stage: [expr {[clock seconds] - $start}] s"

save_stage 3_cts
