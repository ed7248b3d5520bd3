source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

load_stage 4_groute
set start [clock seconds]

# GUIDES
# The guides are made again from the saved placement, with the same layers and adjustments.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route.congestion.rpt

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/5_route.drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

save_stage 5_route
