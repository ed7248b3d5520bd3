# SIGN-OFF
# One whole run at a time, in a fixed order even under make -j: the ECO
# revision first, then the base. Within a revision the partition passes first,
# because the top judges it as a hardened block from its report. The project's
# own checks run beside the command. Prerequisites name the flow's files and
# targets here, because this file is read before the Makefile's own lists of
# them are set. SIGNOFF_FLAGS=--release applies the release bars to each run.
SIGNOFF_SCRIPTS ?= check-floorplan signoff-own-checks
SIGNOFF_FLAGS ?=
SIGNOFF_BASE_fec_partition := $(addprefix $(BUILD)/fec_partition/,synth.v final.def final.gds)
SIGNOFF_BASE_karpathos_fec := $(addprefix $(BUILD)/karpathos_fec/,synth.v final.def final.gds) \
  $(addprefix $(BUILD)/fec_partition/,fec_partition.lef fec_partition_ss.lib fec_partition_tt.lib fec_partition_ff.lib)

signoff: $(addprefix signoff-,$(LEVELS)) $(SIGNOFF_SCRIPTS) signoff-eco

# The own checks build nothing, so they wait for the base's routed layouts and views.
.PHONY: signoff-own-checks
signoff-own-checks: $(SIGNOFF_BASE_fec_partition) $(SIGNOFF_BASE_karpathos_fec)
	$(MAKE) --no-print-directory own-checks REVISION=base

signoff-fec_partition: $(SIGNOFF_BASE_fec_partition) | signoff-eco-karpathos_fec
	$(SIGNOFF) run signoff/fec_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-karpathos_fec: signoff-fec_partition $(SIGNOFF_BASE_karpathos_fec)
	$(SIGNOFF) run signoff/karpathos_fec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ECO REVISION
# Runs write to build/signoff/NAME-eco, where the top's configuration finds the
# partition's report.
.PHONY: signoff-eco $(addprefix signoff-eco-,$(LEVELS))
signoff-eco: $(addprefix signoff-eco-,$(LEVELS))
	$(MAKE) --no-print-directory own-checks REVISION=eco

signoff-eco-fec_partition: $(SIGNOFF_BASE_fec_partition) eco-fec_partition
	$(SIGNOFF) run signoff/fec_partition.toml -D revision=eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco-karpathos_fec: signoff-eco-fec_partition $(SIGNOFF_BASE_karpathos_fec) eco-karpathos_fec
	$(SIGNOFF) run signoff/karpathos_fec.toml -D revision=eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
