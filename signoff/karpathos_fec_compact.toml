name = "karpathos_fec-compact"

[vars]
core_period_ps = "833.3"

# The derivative is placed and routed again from the base's synthesized netlist, which stays the
# reference.
[files]
synth = "build/karpathos_fec/synth.v"
def = "build/karpathos_fec_compact/final.def"
gds = "build/karpathos_fec_compact/final.gds"

# The compact partition, judged by its own run at 833.3 ps.
[[macro]]
name = "fec_partition"
lef = "build/fec_partition_compact/fec_partition.lef"
gds = "build/fec_partition_compact/final.gds"
lib = { slow = "build/fec_partition_compact/fec_partition_ss.lib", typical = "build/fec_partition_compact/fec_partition_tt.lib", fast = "build/fec_partition_compact/fec_partition_ff.lib" }
report = "build/signoff/fec_partition-compact/report.json"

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
max = 206000
