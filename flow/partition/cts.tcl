source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/partition/settings.tcl

load_stage 2_place {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $flow_dont_use
set start [clock seconds]

# CLOCK WIRES
# The tree is routed on M4 and M5, and M5 has 19 mohm/um against the platform's 51 for clock wires.
set_wire_rc -clock -layer $clock_wire_layer

# TREE
# Both trees start at the clock pins in the middle of the spine edge. The SRAMs sit on the register tree.
set macro_clocks [detach_macro_clocks $macro_master clk]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -apply_ndr root_only
attach_macro_clocks $macro_clocks
puts "clock tree: [expr {[clock seconds] - $start}] s"

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
source $::env(FLOW_DIR)/common/flow_sdc.tcl
estimate_parasitics -placement
report_clock_tree 3_cts

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
