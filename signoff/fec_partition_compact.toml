name = "fec_partition-compact"

[vars]
core_period_ps = "833.3"

# The derivative is placed and routed again from the base's synthesized netlist, which stays the
# reference.
[files]
synth = "build/fec_partition/synth.v"
def = "build/fec_partition_compact/final.def"
gds = "build/fec_partition_compact/final.gds"

# POWER
# The bench runs the core clock at the period that design.json gives for the base, so the workload
# is told the derivative's period, at which its activity is signed off.
[power]
workload = "test=workload +period_ns=0.8333"

# TARGETS
[[goal]]
figure = "period_ns"
max = 0.8333

[[goal]]
figure = "die_area_um2"
max = 29000
