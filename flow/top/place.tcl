source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/ports.tcl

load_stage 1_floorplan
# The place-and-route tool's own settings, where the make include names a hook.
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $flow_dont_use

# PORT BUFFERS
# The port buffer pass skips inputs under case analysis, and placement holds scan_en at 0, so the
# analysis is lifted around it: scan_en switches in shift and needs its port buffer too.
set scan_en_held [expr {!$::env(SCAN_EN_FREE)}]
if {$scan_en_held} {
  unset_case_analysis [get_ports scan_en]
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
if {$scan_en_held} {
  set_case_analysis 0 [get_ports scan_en]
}

# GLOBAL PLACEMENT
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density
puts "global placement: [expr {[clock seconds] - $start}] s"

# SCAN CHAINS
# The top's own flops head every chain, ahead of the partitions in ring order.
stitch_scan_chains 8 $results/scan_chains.rpt u_partition_0 $::env(BLOCK_SCAN_CHAINS)

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Sizing and buffering at placement take the worst paths below the budget that the tree and routing
# still have to spend; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
buffer_bare_inputs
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
