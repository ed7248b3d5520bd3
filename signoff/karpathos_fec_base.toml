[vars]
core_period_ps = "869.6"

[files]
synth = "build/karpathos_fec/synth.v"
def = "build/karpathos_fec/final.def"
gds = "build/karpathos_fec/final.gds"

[[macro]]
name = "fec_partition"
lef = "build/fec_partition/fec_partition.lef"
gds = "build/fec_partition/final.gds"
lib = { slow = "build/fec_partition/fec_partition_ss.lib", typical = "build/fec_partition/fec_partition_tt.lib", fast = "build/fec_partition/fec_partition_ff.lib" }
