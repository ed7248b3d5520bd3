[vars]
core_period_ps = "869.6"

[files]
synth = "build/fec_partition/synth.v"
def = "build/fec_partition/final.def"
gds = "build/fec_partition/final.gds"
