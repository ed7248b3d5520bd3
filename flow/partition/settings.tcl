# FLOORPLAN
set design fec_partition
set target_utilization 0.57
set aspect_ratio 1.6
set width_step 0.432
set height_step 2.16
set macro_master fakeram_256x64
set macro_halo 2.0
# The router reads a macro's M4 obstruction as wide metal, which wants 72 nm to the lowest pin of the
# macro above it. Abutted, they stand 48 nm apart, so the stacked macros keep ten M4 pitches between
# them.
set macro_gap 0.48

# LAYERS
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set pin_layers {M5 M3}
set pin_step 0.192
# Bus bits keep the order of the released layouts (flow/common/pins.tcl).
set pin_index_order 0

# Pin order from west to east along the south edge. The input beats feed the C column in the west and
# the results come from the X column in the east, so the two buses take those halves and the clocks sit
# in the middle.
set pin_order {
  frame_in_data frame_in_sof frame_in_valid frame_in_credit rst_core_n
  ring_in_data ring_in_valid scan_en scan_in
  clk_core clk_ring
  scan_out ring_out_valid ring_out_data rst_ring_n
  result_out_credit result_out_valid result_out_sof result_out_data
}

# GRID
set m5_strap_pitch 5.4

# PLACEMENT
set place_density 0.68

# CLOCK TREE
# LVT buffers only, so that the tree has no inverters and the SRAM clock pins can join any leaf.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_wire_layer M5

# REPAIR
# Setup keeps 40 ps in hand at the base clock, so that the 1.2 GHz revision (36 ps shorter) stays an
# ECO. Hold keeps 15 ps, of which routing took 3 ps and flat timing takes another 4 to 6 inside a
# block.
set setup_margin 40
set hold_margin 15
set hold_repair_setup_margin 0

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed router.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# VARIANT
# A derivative keeps its settings in a folder of its own (flow/VARIANT/LEVEL.tcl), which replace
# the values above that they set. The released revisions set no variant.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_DIR)/$::env(FLOW_VARIANT)/partition.tcl
}
