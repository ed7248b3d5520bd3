# ECO REVISION
# The 1.2 GHz revision is made by rounds of edits on a copy of each level's routed base database, in
# build/LEVEL_eco. The base build is only read, so make still rebuilds the frozen revision unchanged.
ECO_PERIOD_PS := 833.3
ECO_LEVELS := fec_partition karpathos_fec
ECO_TOUCH_LIMIT_PERCENT := 3
ECO_SCRIPTS := $(CURDIR)/eco

# Rounds of each level in order, each one eco/ROUND.tcl. A level without rounds takes its base layout
# over unchanged and is only timed and written at the ECO period.
ECO_ROUNDS_fec_partition := partition_round1
ECO_ROUNDS_karpathos_fec := top_round1

ECO_FLOW_LEVEL_fec_partition := partition
ECO_FLOW_LEVEL_karpathos_fec := top
ECO_DIR_fec_partition := $(BUILD)/fec_partition_eco
ECO_DIR_karpathos_fec := $(BUILD)/karpathos_fec_eco
ECO_SDC_fec_partition = $(PARTITION_SDC)
ECO_SDC_karpathos_fec = $(TOP_SDC)

# The top's rounds time the partition by its ECO views.
ECO_ENV_fec_partition = NETLIST=$(PARTITION_NETLIST) SDC_FILES="$(PARTITION_SDC)" SDC_MODE=func \
  CORE_PERIOD_PS=$(ECO_PERIOD_PS) FLOW_LEVEL=partition ECO_SCRIPTS=$(ECO_SCRIPTS)
ECO_ENV_karpathos_fec = NETLIST=$(TOP_NETLIST) SDC_FILES="$(TOP_SDC)" SDC_MODE=func \
  CORE_PERIOD_PS=$(ECO_PERIOD_PS) FLOW_LEVEL=top ECO_SCRIPTS=$(ECO_SCRIPTS) \
  BLOCK_LEFS=$(ECO_DIR_fec_partition)/fec_partition.lef \
  BLOCK_LIBS_SS=$(ECO_DIR_fec_partition)/fec_partition_ss.lib BLOCK_LIBS_FF=$(ECO_DIR_fec_partition)/fec_partition_ff.lib \
  BLOCK_SCAN_CHAINS=$(PARTITION_DIR)/scan_chains.rpt
ECO_VIEWS := $(addprefix $(ECO_DIR_fec_partition)/,fec_partition.lef fec_partition_ss.lib fec_partition_tt.lib fec_partition_ff.lib)
ECO_NEEDS_fec_partition :=
ECO_NEEDS_karpathos_fec = $(ECO_VIEWS)
ECO_GDS_LEFS_fec_partition :=
ECO_GDS_FILES_fec_partition :=
ECO_GDS_LEFS_karpathos_fec = $(ECO_DIR_fec_partition)/fec_partition.lef
ECO_GDS_FILES_karpathos_fec = $(ECO_DIR_fec_partition)/final.gds
ECO_BOXES_fec_partition :=
ECO_BOXES_karpathos_fec := fec_partition
ECO_SCAN_PINS_fec_partition :=
ECO_SCAN_PINS_karpathos_fec := u_partition_0.scan_in=scan_in

.PHONY: eco $(addprefix eco-,$(ECO_LEVELS)) $(addprefix eco-start-timing-,$(ECO_LEVELS))
.PHONY: $(addprefix eco-count-,$(ECO_LEVELS)) $(addprefix equivalence-eco-,$(ECO_LEVELS)) eco-count-test

eco: $(addprefix eco-,$(ECO_LEVELS))

# $(call eco_stage,LEVEL,SCRIPT,ENV,LOG NAME)
define eco_stage
	@test -n "$(PNR)" || { echo "eco.mk: PNR is not set by tools/tools.mk" >&2; exit 1; }
	@mkdir -p $(ECO_DIR_$(1))/logs
	cd $(ECO_DIR_$(1)) && RESULTS_DIR=$(ECO_DIR_$(1)) REPORTS_DIR=$(ECO_DIR_$(1))/reports $(ECO_ENV_$(1)) $(3) \
	  $(PNR) $(2) > $(ECO_DIR_$(1))/logs/$(4).log 2>&1 || { tail -20 $(ECO_DIR_$(1))/logs/$(4).log; exit 1; }
endef

# Everything that a stage of the level can source, so that a change of content reruns it.
eco_sources = $(ECO_SDC_$(1)) $(sort $(wildcard $(FLOW_DIR)/common/*.tcl) $(wildcard $(FLOW_DIR)/$(ECO_FLOW_LEVEL_$(1))/*.tcl)) \
  $(ECO_SCRIPTS)/eco_steps.tcl $(PNR_HOOK)

# Layouts that the count compares: the base's, each round's and the ECO's final one.
eco_count_layouts = $(BUILD)/$(1)/5_route.def $(foreach round,$(ECO_ROUNDS_$(1)),$(ECO_DIR_$(1))/$(round).def) $(ECO_DIR_$(1))/final.def

# Each round reads the layout of the round before it, the first one the base's copy.
eco_chain = $(filter-out %:,$(join $(addsuffix :,eco_base $(ECO_ROUNDS_$(1))),$(ECO_ROUNDS_$(1))))
eco_last = $(or $(lastword $(ECO_ROUNDS_$(1))),eco_base)

# $(call eco_round_rules,LEVEL,PREVIOUS,ROUND)
define eco_round_rules
$(ECO_DIR_$(1))/$(3).odb: $(ECO_DIR_$(1))/$(2).odb $(ECO_DIR_$(1))/$(3).stamp $(ECO_NEEDS_$(1))
	$$(call eco_stage,$(1),$(ECO_SCRIPTS)/$(3).tcl,$$(TREE_ENV) ECO_INPUT=$(ECO_DIR_$(1))/$(2).odb,$(3))

$(ECO_DIR_$(1))/$(3).def $(ECO_DIR_$(1))/$(3).v: $(ECO_DIR_$(1))/$(3).odb ;

$(ECO_DIR_$(1))/$(3).stamp: FORCE
	@scripts/stamp.sh $$@ -s '$$(ECO_ENV_$(1)) $$(TREE_ENV)' $(ECO_SCRIPTS)/$(3).tcl $$(call eco_sources,$(1))
endef

define eco_level_rules
eco-$(1): $(addprefix $(ECO_DIR_$(1))/,final.def final.gds scan_chains.rpt scan_chains.order)

# BASE COPY
$(ECO_DIR_$(1))/eco_base.odb: $(BUILD)/$(1)/5_route.odb
	@mkdir -p $$(@D)
	cp $$< $$@

# The rounds add no flop and leave the chains as stitched, so the base's scan reports stand.
$(ECO_DIR_$(1))/scan_chains.rpt $(ECO_DIR_$(1))/scan_chains.order: $(ECO_DIR_$(1))/%: $(BUILD)/$(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

# ROUNDS
$(foreach pair,$(call eco_chain,$(1)),$(call eco_round_rules,$(1),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))
)

# FINAL
# Fill, outputs, routed checks and timing on extracted wires, as the base's last stage writes them.
$(ECO_DIR_$(1))/5_route.odb: $(ECO_DIR_$(1))/$(call eco_last,$(1)).odb
	cp $$< $$@

$(ECO_DIR_$(1))/final.odb: $(ECO_DIR_$(1))/5_route.odb $(ECO_DIR_$(1))/final.stamp $(ECO_NEEDS_$(1))
	$$(call eco_stage,$(1),$(FLOW_DIR)/common/final.tcl,$$(PLACE_ENV),final)

$(ECO_DIR_$(1))/final.def $(ECO_DIR_$(1))/final.v $(ECO_DIR_$(1))/final.spef: $(ECO_DIR_$(1))/final.odb ;

$(ECO_DIR_$(1))/final.stamp: FORCE
	@scripts/stamp.sh $$@ -s '$$(ECO_ENV_$(1)) $$(PLACE_ENV)' $$(call eco_sources,$(1))

$(ECO_DIR_$(1))/final.gds: $(ECO_DIR_$(1))/final.def $(ECO_DIR_$(1))/gds.stamp $(ECO_GDS_FILES_$(1))
	$$(call stream_gds,$(ECO_DIR_$(1)),$(1),$(ECO_GDS_LEFS_$(1)),$(ECO_GDS_FILES_$(1)))

$(ECO_DIR_$(1))/gds.stamp: FORCE
	@scripts/stamp.sh $$@ -s "$$(KIT_GDS) $$(KIT_LEFS)" $$(FLOW_DIR)/common/def2gds.py

# START TIMING
# The unchanged base at the ECO period, in both modes at SS and FF, before any round.
eco-start-timing-$(1): $(BUILD)/$(1)/final.odb $(ECO_NEEDS_$(1))
	$$(call eco_stage,$(1),$(ECO_SCRIPTS)/timing.tcl,SDC_MODE=func $$(PLACE_ENV) ECO_TIMING_DB=$(BUILD)/$(1)/final.odb ECO_TIMING_NAME=base,start_timing_func)
	$$(call eco_stage,$(1),$(ECO_SCRIPTS)/timing.tcl,SDC_MODE=shift $$(PLACE_ENV) ECO_TIMING_DB=$(BUILD)/$(1)/final.odb ECO_TIMING_NAME=base,start_timing_shift)
	@grep -h -E '^base_' $(ECO_DIR_$(1))/logs/start_timing_func.log $(ECO_DIR_$(1))/logs/start_timing_shift.log

# DISTURBANCE
# Every instance that the rounds add, remove, resize, swap or move, against the base's placed cells.
eco-count-$(1): $(call eco_count_layouts,$(1))
	$(PYTHON) scripts/eco_count.py --limit-percent $(ECO_TOUCH_LIMIT_PERCENT) $$^ | tee $(ECO_DIR_$(1))/eco_count.txt; \
	  exit $$$${PIPESTATUS[0]}

# EQUIVALENCE
# Each round's netlist and the final one against the frozen RTL, with the hints of the base's synthesis.
equivalence-eco-$(1): $(BUILD)/$(1)/synth.v $(foreach round,$(ECO_ROUNDS_$(1)),$(ECO_DIR_$(1))/$(round).v) $(ECO_DIR_$(1))/final.v
	@status=0; \
	for netlist in $(foreach round,$(ECO_ROUNDS_$(1)),$(ECO_DIR_$(1))/$(round).v) $(ECO_DIR_$(1))/final.v; do \
	  $(MAKE) --no-print-directory equivalence-eco-netlist ECO_EQ_LEVEL=$(1) ECO_EQ_NETLIST=$$$$netlist || status=1; \
	done; \
	exit $$$$status
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level_rules,$(level))))

# One netlist in a folder of its own beside it, named after the netlist.
.PHONY: equivalence-eco-netlist
equivalence-eco-netlist:
	$(call equivalence_in,$(ECO_EQ_LEVEL),$(ECO_EQ_NETLIST),$(ECO_BOXES_$(ECO_EQ_LEVEL)),$(ECO_SCAN_PINS_$(ECO_EQ_LEVEL)),$(basename $(ECO_EQ_NETLIST)).eqcheck)

# PARTITION VIEWS
# Written as the base's are, one corner a session and without the driving cell, at the ECO period.
ECO_VIEW_ENV = $(TREE_ENV) SDC_DRIVERS=0 VIEW_STAGE=final

$(ECO_DIR_fec_partition)/fec_partition.lef: $(ECO_DIR_fec_partition)/final.odb $(ECO_DIR_fec_partition)/views.stamp
	$(call eco_stage,fec_partition,$(FLOW_DIR)/partition/views.tcl,$(ECO_VIEW_ENV) VIEW_CORNER=SS,views_ss)
	$(call eco_stage,fec_partition,$(FLOW_DIR)/partition/views.tcl,$(ECO_VIEW_ENV) VIEW_CORNER=TT,views_tt)
	$(call eco_stage,fec_partition,$(FLOW_DIR)/partition/views.tcl,$(ECO_VIEW_ENV) VIEW_CORNER=FF,views_ff)

$(filter %.lib,$(ECO_VIEWS)): $(ECO_DIR_fec_partition)/fec_partition.lef ;

$(ECO_DIR_fec_partition)/views.stamp: FORCE
	@scripts/stamp.sh $@ -s '$(ECO_ENV_fec_partition) $(ECO_VIEW_ENV)' $(call eco_sources,fec_partition)

eco-fec_partition: $(ECO_VIEWS)

# The count must fail on a layout that touches more than its share.
eco-count-test:
	@if $(PYTHON) scripts/eco_count.py tests/cases/eco_count/base.def tests/cases/eco_count/over.def; then \
	  echo "FAIL eco-count-test: the count passed a layout over its share"; exit 1; fi
	@if $(PYTHON) scripts/eco_count.py tests/cases/eco_count/base.def tests/cases/eco_count/unplaced.def; then \
	  echo "FAIL eco-count-test: the count passed a layout that it cannot read"; exit 1; fi
	@$(PYTHON) scripts/eco_count.py tests/cases/eco_count/base.def tests/cases/eco_count/within.def
	@echo "PASS eco-count-test"
