# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist and SPEF come from the physical flow; the SDC from constraints/.
.SECONDEXPANSION:
HANDOFF_fec_partition ?= $(addprefix $(BUILD)/fec_partition/,final.gds final.v final.spef) $(VIEWS_fec_partition)
HANDOFF_karpathos_fec ?= $(addprefix $(BUILD)/karpathos_fec/,final.gds final.v final.spef)

handoff: $(addprefix handoff-,$(LEVELS))

$(addprefix handoff-,$(LEVELS)): handoff-%: $$(HANDOFF_$$*)
	mkdir -p build/handoff/$*
	cp $(HANDOFF_$*) $(SDC_$*) build/handoff/$*/
