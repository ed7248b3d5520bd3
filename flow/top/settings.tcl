# FLOORPLAN
set design karpathos_fec
set partition_master fec_partition
set channel_width 10.0
set x_step 0.432
set edge_margin 4.32
set spine_min_height 30.0
set spine_density 0.45
set partition_halo 1.0

# LAYERS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set side_pin_layers {M4 M6}
set side_pin_step 0.192
set south_pin_layers {M5 M3}
set south_pin_step 0.144
# Bus bits keep the order of the released layouts (flow/common/pins.tcl).
set pin_index_order 0

# Pins by edge, each list from low to high coordinate.
set west_pins {llr_in_ready llr_in_data llr_in_sof llr_in_valid}
set east_pins {dec_out_ready dec_out_data dec_out_sof dec_out_valid}
set south_pins {
  scan_in scan_en ring_in_data ring_in_valid rst_ring_n
  clk_ring clk_core
  rst_core_n ring_out_valid ring_out_data scan_out
}

# GRID
# M7 strap pairs and the M8 and M9 mesh (flow/top/pdn.tcl).
set m7_strap_pitch 10.8
set mesh_pitch 20.0

# PLACEMENT
set place_density 0.55

# CLOCK TREE
# LVT buffers only. The partitions are sinks with the insertion delay of their timing views, and the
# tree is balanced against it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_wire_layer M5

# REPAIR
# Setup keeps 55 ps at global route, so that 40 ps are left for the 1.2 GHz ECO once routing and
# extraction have taken theirs (T10 kept 47.2 ps at global route, 35.6 after routing and 30.9 at
# sign-off). Hold keeps 20 ps: the ready's paths into the output registers trade hold at FF against
# setup at SS, and 20 ps left 16.9 ps of hold at sign-off (T11).
set setup_margin 55
set hold_margin 20
# Hold buffers may not take setup below the same margin. Without this bound the hold pass after
# global route took the top from +44.6 to +15.2 ps (T8), with buffers on the ready's fanout into the
# output registers.
set hold_repair_setup_margin 55

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed router.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# VARIANT
# A derivative keeps its settings in a folder of its own (flow/VARIANT/LEVEL.tcl), which replace
# the values above that they set. The released revisions set no variant.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_DIR)/$::env(FLOW_VARIANT)/top.tcl
}
