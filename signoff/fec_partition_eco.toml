name = "fec_partition-eco"

[vars]
core_period_ps = "833.3"

# The ECO rounds edit a copy of the base's routed database, so the netlist of synthesis stays the
# reference.
[files]
synth = "build/fec_partition/synth.v"
def = "build/fec_partition_eco/final.def"
gds = "build/fec_partition_eco/final.gds"

# FROZEN DESIGN
[frozen]
start = "build/fec_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the 1.2 GHz revision is a timing ECO on the routed base: RTL, floorplan, macros, pins, power grid and clock tree structure are frozen, and the rounds may only resize, swap threshold voltage and add buffers"

# TARGET
[[goal]]
figure = "period_ns"
max = 0.8333
