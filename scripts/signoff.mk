# SIGN-OFF
# The partition passes first, because the top judges it as a hardened block.
# The project's own checks run beside the command. The base revision comes
# first, then the ECO revision, which is built from the base's routed layouts.
signoff: $(addprefix signoff-,$(LEVELS)) $(SIGNOFF_SCRIPTS) signoff-eco

signoff-fec_partition: $(BUILD)/fec_partition/synth.v $(FINAL_fec_partition)
	$(SIGNOFF) run signoff/fec_partition.toml -j $(SIGNOFF_JOBS)

signoff-karpathos_fec: signoff-fec_partition $(BUILD)/karpathos_fec/synth.v $(FINAL_karpathos_fec) $(VIEWS_fec_partition)
	$(SIGNOFF) run signoff/karpathos_fec.toml -j $(SIGNOFF_JOBS)

# ECO REVISION
# Runs write to build/signoff/NAME-eco, where the top's configuration finds the
# partition's report.
.PHONY: signoff-eco $(addprefix signoff-eco-,$(LEVELS))
signoff-eco: $(addprefix signoff-eco-,$(LEVELS))
	$(MAKE) --no-print-directory own-checks REVISION=eco

signoff-eco-fec_partition: $(BUILD)/fec_partition/synth.v $(FINAL_fec_partition) eco-fec_partition
	$(SIGNOFF) run signoff/fec_partition.toml -D revision=eco -j $(SIGNOFF_JOBS)

signoff-eco-karpathos_fec: signoff-eco-fec_partition $(BUILD)/karpathos_fec/synth.v $(FINAL_karpathos_fec) eco-karpathos_fec
	$(SIGNOFF) run signoff/karpathos_fec.toml -D revision=eco -j $(SIGNOFF_JOBS)
