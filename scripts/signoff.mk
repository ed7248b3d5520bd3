# SIGN-OFF
# The partition passes first, because the top judges it as a hardened block.
# The project's own checks run beside the command.
signoff: $(addprefix signoff-,$(LEVELS)) $(SIGNOFF_SCRIPTS)

signoff-fec_partition: $(BUILD)/fec_partition/synth.v $(FINAL_fec_partition)
	$(SIGNOFF) run signoff/fec_partition.toml -j $(SIGNOFF_JOBS)

signoff-karpathos_fec: signoff-fec_partition $(BUILD)/karpathos_fec/synth.v $(FINAL_karpathos_fec) $(VIEWS_fec_partition)
	$(SIGNOFF) run signoff/karpathos_fec.toml -j $(SIGNOFF_JOBS)
