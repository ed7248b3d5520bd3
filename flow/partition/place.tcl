source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/partition/settings.tcl

load_stage 1_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $flow_dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density
puts "global placement: [expr {[clock seconds] - $start}] s"

# SCAN CHAINS
stitch_scan_chains 8 $results/scan_chains.rpt

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Sizing and buffering at placement take the worst paths below the budget that the tree and routing
# still have to spend; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose
puts "repair and legalization: [expr {[clock seconds] - $start}] s"

# TIMING AND CONGESTION
estimate_parasitics -placement
report_stage_timing 2_place
global_route -allow_congestion -verbose -congestion_report_file $reports/2_place.congestion.rpt
report_design_area
puts "place stage: [expr {[clock seconds] - $start}] s"

save_stage 2_place
