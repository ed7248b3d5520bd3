name = "fec_partition-grade"

[vars]
core_period_ps = "800.0"

# The grade's rounds edit a copy of the ECO revision's routed database, so the netlist of synthesis
# stays the reference.
[files]
synth = "build/fec_partition/synth.v"
def = "build/fec_partition_grade/final.def"
gds = "build/fec_partition_grade/final.gds"

# POWER
# The bench runs the core clock at the period that design.json gives for the base, so the workload
# is told the grade's period, at which its activity is signed off.
[power]
workload = "test=workload +period_ns=0.8"

# FROZEN DESIGN
# The disturbance counts from the base's routed layout, so the 1.2 GHz rounds count in it too.
[frozen]
start = "build/fec_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the 1.25 GHz grade is a timing ECO on the routed 1.2 GHz revision, itself a timing ECO on the routed base: RTL, floorplan, macros, pins, power grid and clock tree structure are frozen, and the rounds may only resize, swap threshold voltage and add buffers"

# TARGET
[[goal]]
figure = "period_ns"
max = 0.800
