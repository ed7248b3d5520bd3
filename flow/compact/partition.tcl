# Settings of the compact derivative (FLOW_VARIANT=compact), read after the released settings and
# replacing the values set here. doc/floorplan.rst derives each value in its section on the
# derivative.

# FLOORPLAN
# A fixed outline of 133.92 x 216.0 um (310 x 0.432 by 100 x 2.16), 28,926.7 um2 against the goal of
# 29,000 um2, long side perpendicular to the spine as released (1:1.61). It holds 23 of the reserved
# M6 bands, a share of 34.1%, where 135.216 x 213.84 um would hold 22 (32.9%). With the scan twins
# counted, cells and macros take 66.2% of it at the start.
set outline_width 133.92
set outline_height 216.0
set min_utilization 0.66
set max_die_area 29000

# LAYERS
# Bus bits stand in index order along the edge.
set pin_index_order 1

# GRID
# The same current on 86% of the released area. Closer M5 straps shorten the M1 and M2 rails between
# via stacks by a fifth, which takes the rails' share of the drop down by about a third.
set m5_strap_pitch 4.32

# PLACEMENT
set place_density 0.72

# REPAIR
# The derivative is built at 833.3 ps from the start and needs no reserve for a later ECO; the 25 ps
# cover the difference between the flow's estimates and sign-off's extraction.
set setup_margin 25
