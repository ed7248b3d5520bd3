name = "fec_partition-eco"

[vars]
core_period_ps = "833.3"

# The ECO rounds edit a copy of the base's routed database, so the netlist of synthesis stays the
# reference.
[files]
synth = "build/fec_partition/synth.v"
def = "build/fec_partition_eco/final.def"
gds = "build/fec_partition_eco/final.gds"

# POWER
# The bench runs the core clock at the period that design.json gives for the base, so the workload
# is told the ECO's period, at which its activity is signed off.
[power]
workload = "test=workload +period_ns=0.8333"

# FROZEN DESIGN
[frozen]
start = "build/fec_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the 1.2 GHz revision is a timing ECO on the routed base: RTL, floorplan, macros, pins, power grid and clock tree structure are frozen, and the rounds may only resize, swap threshold voltage and add buffers"

# TARGET
[[goal]]
figure = "period_ns"
max = 0.8333
