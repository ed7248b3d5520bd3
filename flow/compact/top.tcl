# Settings of the compact derivative (FLOW_VARIANT=compact), read after the released settings and
# replacing the values set here. The outline follows from the compact partition's abstract and the
# released channel, margin and spine rules (doc/floorplan.rst, section on the derivative).

# FLOORPLAN
set max_die_area 206000

# LAYERS
# Bus bits stand in index order along each edge.
set pin_index_order 1

# REPAIR
# Built at 833.3 ps from the start, with no reserve for a later ECO: 40 ps at global route cover what
# routing and extraction took on the released top (T10: 47.2 ps at global route, 30.9 at sign-off).
set setup_margin 40
set hold_repair_setup_margin 40

# GRID
# The partitions draw the released current on 87% of the area. The released top read 1.62% of drop
# at 1.2 GHz against 1.9% (eco_top.rst), which the higher density alone would take to about 1.87%.
# A 16 um mesh and M7 pairs every 8.64 um shorten the M8 runs between M9 feeds and the M7 runs
# between M8 crossings by a fifth.
set m7_strap_pitch 8.64
set mesh_pitch 16.0
