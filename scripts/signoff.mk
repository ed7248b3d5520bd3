# SIGNOFF
# One whole run at a time, in a fixed order even under make -j: the compact derivative first, then the
# 1.25 GHz grade, then the 1.2 GHz ECO revision, then the base. Within a revision the partition passes first, because the top
# judges it as a hardened block from its report. Each revision's own checks run after its top.
# REVISIONS selects revisions (make signoff REVISIONS=grade); the order stays the same.
# Prerequisites name the flow's files and targets here, because this file is read before the
# Makefile's own lists of them are set. SIGNOFF_FLAGS=--release applies the release bars to each run.
SIGNOFF_FLAGS ?=
SIGNOFF_ORDER := compact grade eco base
REVISIONS ?= $(SIGNOFF_ORDER)
SIGNOFF_REVISIONS := $(filter $(REVISIONS),$(SIGNOFF_ORDER))
ifneq ($(filter-out $(SIGNOFF_ORDER),$(REVISIONS)),)
$(error REVISIONS takes $(SIGNOFF_ORDER), not $(filter-out $(SIGNOFF_ORDER),$(REVISIONS)))
endif
SIGNOFF_BASE_fec_partition := $(addprefix $(BUILD)/fec_partition/,synth.v final.def final.gds)
SIGNOFF_BASE_karpathos_fec := $(addprefix $(BUILD)/karpathos_fec/,synth.v final.def final.gds) \
  $(addprefix $(BUILD)/fec_partition/,fec_partition.lef fec_partition_ss.lib fec_partition_tt.lib fec_partition_ff.lib)

# $(call signoff_level,REVISION,LEVEL): the target of one run. The base keeps the plain names; other
# revisions write to build/signoff/LEVEL-REVISION, where the top's configuration finds the
# partition's report.
signoff_level = signoff-$(if $(filter base,$(1)),,$(1)-)$(2)
signoff_define = $(if $(filter base,$(1)),,-D revision=$(1))
signoff_builds = $(if $(filter base,$(1)),,$(1)-$(2))
# The derivative reads the base's synthesized netlists but none of its layouts.
signoff_inputs = $(if $(filter compact,$(1)),$(BUILD)/$(2)/synth.v $(if $(filter karpathos_fec,$(2)),compact-fec_partition),$(SIGNOFF_BASE_$(2)))
# Each revision's floorplan check with its own settings: the base's and the derivative's.
signoff_floorplan = $(if $(filter base,$(1)), check-floorplan)$(if $(filter compact,$(1)), compact-check-floorplan)

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_ORDER)) signoff-own-checks
.PHONY: $(foreach revision,$(SIGNOFF_ORDER),$(foreach level,$(LEVELS),$(call signoff_level,$(revision),$(level))))

signoff: $(addprefix signoff-,$(SIGNOFF_REVISIONS))

# $(call signoff_revision_rules,REVISION,REVISION RUN BEFORE IT)
define signoff_revision_rules
signoff-$(1): $(foreach level,$(LEVELS),$(call signoff_level,$(1),$(level)))$(call signoff_floorplan,$(1))
	$$(MAKE) --no-print-directory own-checks REVISION=$(1)

$(call signoff_level,$(1),fec_partition): $(call signoff_inputs,$(1),fec_partition) $(call signoff_builds,$(1),fec_partition)$(if $(2), | $(call signoff_level,$(2),karpathos_fec))
	$$(SIGNOFF) run signoff/fec_partition.toml $(call signoff_define,$(1)) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)

$(call signoff_level,$(1),karpathos_fec): $(call signoff_level,$(1),fec_partition) $(call signoff_inputs,$(1),karpathos_fec) $(call signoff_builds,$(1),karpathos_fec)
	$$(SIGNOFF) run signoff/karpathos_fec.toml $(call signoff_define,$(1)) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)
endef

# Each selected revision waits for the top of the one run before it.
# $(call signoff_before,REVISION): that revision, or nothing.
signoff_before = $(if $(filter $(1),$(SIGNOFF_REVISIONS)),$(call signoff_previous,$(1),,$(SIGNOFF_REVISIONS)))
signoff_previous = $(if $(3),$(if $(filter $(1),$(firstword $(3))),$(2),$(call signoff_previous,$(1),$(firstword $(3)),$(wordlist 2,99,$(3)))))

$(foreach revision,$(SIGNOFF_ORDER),$(eval $(call signoff_revision_rules,$(revision),$(call signoff_before,$(revision)))))

# The base's own checks alone; they build nothing and wait for the base's routed layouts and views.
signoff-own-checks: $(SIGNOFF_BASE_fec_partition) $(SIGNOFF_BASE_karpathos_fec)
	$(MAKE) --no-print-directory own-checks REVISION=base
