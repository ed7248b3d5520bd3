source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

load_stage 3_cts {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
source $::env(FLOW_DIR)/common/flow_sdc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $flow_dont_use
set start [clock seconds]

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/4_groute.congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

# REPAIR ON ROUTES
estimate_parasitics -global_routing
report_stage_timing 4_groute_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_repair_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/4_groute.congestion.rpt

# ANTENNAS
# ASAP7's LEF has no antenna rules, so the check finds nothing here. It stays for a kit that has them.
check_antennas -report_file $reports/4_groute.antenna.rpt

# TIMING
estimate_parasitics -global_routing
report_stage_timing 4_groute
report_stage_hold 4_groute {SS FF}
report_clock_tree 4_groute
report_design_area
puts "global route stage: [expr {[clock seconds] - $start}] s"

save_stage 4_groute
