name = "karpathos_fec-grade"

[vars]
core_period_ps = "800.0"

# The grade's rounds edit a copy of the ECO revision's routed database, so the netlist of synthesis
# stays the reference.
[files]
synth = "build/karpathos_fec/synth.v"
def = "build/karpathos_fec_grade/final.def"
gds = "build/karpathos_fec_grade/final.gds"

# The partition's own grade, judged by its own run at 800.0 ps.
[[macro]]
name = "fec_partition"
lef = "build/fec_partition_grade/fec_partition.lef"
gds = "build/fec_partition_grade/final.gds"
lib = { slow = "build/fec_partition_grade/fec_partition_ss.lib", typical = "build/fec_partition_grade/fec_partition_tt.lib", fast = "build/fec_partition_grade/fec_partition_ff.lib" }
report = "build/signoff/fec_partition-grade/report.json"

# POWER
# The bench runs the core clock at the period that design.json gives for the base, so the workload
# is told the grade's period, at which its activity is signed off.
[power]
workload = "test=workload +period_ns=0.8"

# FROZEN DESIGN
# The disturbance counts from the base's routed layout, so the 1.2 GHz rounds count in it too.
[frozen]
start = "build/karpathos_fec/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the 1.25 GHz grade is a timing ECO on the routed 1.2 GHz revision, itself a timing ECO on the routed base: RTL, floorplan, macros, pins, power grid and clock tree structure are frozen, and the rounds may only resize, swap threshold voltage and add buffers"

# TARGET
[[goal]]
figure = "period_ns"
max = 0.800
