# REVISIONS BY TIMING ECO
# Two revisions are made by rounds of edits on the routed layouts, each in build/LEVEL_REVISION:
#   eco    1.2 GHz (833.3 ps), from a copy of the base's routed database;
#   grade  1.25 GHz (800.0 ps), from a copy of the ECO revision's routed database.
# The builds that a revision starts from are only read, so make still rebuilds the earlier revisions
# unchanged. Every revision counts its disturbance from the base.
ECO_REVISIONS := eco grade
ECO_PERIOD_PS := 833.3
GRADE_PERIOD_PS := 800.0
ECO_LEVELS := fec_partition karpathos_fec
ECO_TOUCH_LIMIT_PERCENT := 3
ECO_SCRIPTS := $(CURDIR)/eco

REVISION_PERIOD_eco = $(ECO_PERIOD_PS)
REVISION_PERIOD_grade = $(GRADE_PERIOD_PS)
# The revision whose routed database a revision starts from.
REVISION_FROM_eco := base
REVISION_FROM_grade := eco

# Rounds of each revision and level in order, each one eco/ROUND.tcl. A level without rounds takes
# the layout that it starts from over unchanged and is only timed and written at the new period.
ECO_ROUNDS_eco_fec_partition := partition_round1
ECO_ROUNDS_eco_karpathos_fec := top_round1
ECO_ROUNDS_grade_fec_partition := grade_partition_round1
ECO_ROUNDS_grade_karpathos_fec := grade_top_round1

# $(call revision_dir,REVISION,LEVEL): the build folder of a level's revision.
revision_dir = $(BUILD)/$(2)$(if $(filter base,$(1)),,_$(1))

ECO_FLOW_LEVEL_fec_partition := partition
ECO_FLOW_LEVEL_karpathos_fec := top
ECO_SDC_fec_partition = $(PARTITION_SDC)
ECO_SDC_karpathos_fec = $(TOP_SDC)
ECO_DIR_fec_partition := $(call revision_dir,eco,fec_partition)
ECO_DIR_karpathos_fec := $(call revision_dir,eco,karpathos_fec)
GRADE_DIR_fec_partition := $(call revision_dir,grade,fec_partition)
GRADE_DIR_karpathos_fec := $(call revision_dir,grade,karpathos_fec)

# $(call eco_env,REVISION,LEVEL): the settings of every stage of a revision's level. The top's rounds
# time the partition by the same revision's views.
eco_env = $(eco_env_$(2))
eco_env_fec_partition = NETLIST=$(PARTITION_NETLIST) SDC_FILES="$(PARTITION_SDC)" SDC_MODE=func \
  CORE_PERIOD_PS=$(REVISION_PERIOD_$(1)) FLOW_LEVEL=partition ECO_SCRIPTS=$(ECO_SCRIPTS)
eco_env_karpathos_fec = NETLIST=$(TOP_NETLIST) SDC_FILES="$(TOP_SDC)" SDC_MODE=func \
  CORE_PERIOD_PS=$(REVISION_PERIOD_$(1)) FLOW_LEVEL=top ECO_SCRIPTS=$(ECO_SCRIPTS) \
  BLOCK_LEFS=$(call revision_dir,$(1),fec_partition)/fec_partition.lef \
  BLOCK_LIBS_SS=$(call revision_dir,$(1),fec_partition)/fec_partition_ss.lib \
  BLOCK_LIBS_FF=$(call revision_dir,$(1),fec_partition)/fec_partition_ff.lib \
  BLOCK_SCAN_CHAINS=$(PARTITION_DIR)/scan_chains.rpt
# $(call eco_views,REVISION): the partition's views of a revision.
eco_views = $(addprefix $(call revision_dir,$(1),fec_partition)/,fec_partition.lef fec_partition_ss.lib \
  fec_partition_tt.lib fec_partition_ff.lib)
ECO_VIEWS := $(call eco_views,eco)
GRADE_VIEWS := $(call eco_views,grade)
eco_needs_fec_partition :=
eco_needs_karpathos_fec = $(call eco_views,$(1))
eco_gds_lefs_fec_partition :=
eco_gds_files_fec_partition :=
eco_gds_lefs_karpathos_fec = $(call revision_dir,$(1),fec_partition)/fec_partition.lef
eco_gds_files_karpathos_fec = $(call revision_dir,$(1),fec_partition)/final.gds
ECO_BOXES_fec_partition :=
ECO_BOXES_karpathos_fec := fec_partition
ECO_SCAN_PINS_fec_partition :=
ECO_SCAN_PINS_karpathos_fec := u_partition_0.scan_in=scan_in

.PHONY: $(ECO_REVISIONS) $(foreach revision,$(ECO_REVISIONS),$(addprefix $(revision)-,$(ECO_LEVELS)))
.PHONY: $(foreach revision,$(ECO_REVISIONS),$(addprefix $(revision)-start-timing-,$(ECO_LEVELS)))
.PHONY: $(foreach revision,$(ECO_REVISIONS),$(addprefix $(revision)-count-,$(ECO_LEVELS)) $(addprefix equivalence-$(revision)-,$(ECO_LEVELS)))
.PHONY: eco-count-test

$(foreach revision,$(ECO_REVISIONS),$(eval $(revision): $(addprefix $(revision)-,$(ECO_LEVELS))))

# $(call eco_stage,REVISION,LEVEL,SCRIPT,ENV,LOG NAME)
define eco_stage
	@test -n "$(PNR)" || { echo "eco.mk: PNR is not set by tools/tools.mk" >&2; exit 1; }
	@mkdir -p $(call revision_dir,$(1),$(2))/logs
	cd $(call revision_dir,$(1),$(2)) && RESULTS_DIR=$(call revision_dir,$(1),$(2)) \
	  REPORTS_DIR=$(call revision_dir,$(1),$(2))/reports $(call eco_env,$(1),$(2)) $(4) \
	  $(PNR) $(3) > $(call revision_dir,$(1),$(2))/logs/$(5).log 2>&1 \
	  || { tail -20 $(call revision_dir,$(1),$(2))/logs/$(5).log; exit 1; }
endef

# Everything that a stage of the level can source, so that a change of content reruns it.
eco_sources = $(ECO_SDC_$(1)) $(sort $(wildcard $(FLOW_DIR)/common/*.tcl) $(wildcard $(FLOW_DIR)/$(ECO_FLOW_LEVEL_$(1))/*.tcl)) \
  $(ECO_SCRIPTS)/eco_steps.tcl $(PNR_HOOK)

# $(call eco_revision_rounds,REVISION,LEVEL): the round layouts of a revision and of those before it.
eco_revision_rounds = $(if $(filter base,$(1)),,$(call eco_revision_rounds,$(REVISION_FROM_$(1)),$(2)) \
  $(foreach round,$(ECO_ROUNDS_$(1)_$(2)),$(call revision_dir,$(1),$(2))/$(round).def))
# $(call eco_count_layouts,LEVEL[,REVISION]): the layouts that the count compares, the base's first and
# the revision's final one last. Without a revision, the ECO's.
eco_count_layouts = $(BUILD)/$(1)/5_route.def $(strip $(call eco_revision_rounds,$(or $(2),eco),$(1))) \
  $(call revision_dir,$(or $(2),eco),$(1))/final.def

# Each round reads the layout of the round before it, the first one the copy of the start.
eco_chain = $(filter-out %:,$(join $(addsuffix :,eco_base $(ECO_ROUNDS_$(1)_$(2))),$(ECO_ROUNDS_$(1)_$(2))))
eco_last = $(or $(lastword $(ECO_ROUNDS_$(1)_$(2))),eco_base)

# $(call eco_round_rules,REVISION,LEVEL,PREVIOUS,ROUND)
define eco_round_rules
$(call revision_dir,$(1),$(2))/$(4).odb: $(call revision_dir,$(1),$(2))/$(3).odb $(call revision_dir,$(1),$(2))/$(4).stamp $(call eco_needs_$(2),$(1))
	$$(call eco_stage,$(1),$(2),$(ECO_SCRIPTS)/$(4).tcl,$$(TREE_ENV) ECO_INPUT=$(call revision_dir,$(1),$(2))/$(3).odb,$(4))

$(call revision_dir,$(1),$(2))/$(4).def $(call revision_dir,$(1),$(2))/$(4).v: $(call revision_dir,$(1),$(2))/$(4).odb ;

$(call revision_dir,$(1),$(2))/$(4).stamp: FORCE
	@scripts/stamp.sh $$@ -s '$$(call eco_env,$(1),$(2)) $$(TREE_ENV)' $(ECO_SCRIPTS)/$(4).tcl $$(call eco_sources,$(2))
endef

# $(call eco_level_rules,REVISION,LEVEL)
define eco_level_rules
$(1)-$(2): $(addprefix $(call revision_dir,$(1),$(2))/,final.def final.gds scan_chains.rpt scan_chains.order)

# START COPY
# The routed database of the revision before, ahead of its fill.
$(call revision_dir,$(1),$(2))/eco_base.odb: $(call revision_dir,$(REVISION_FROM_$(1)),$(2))/5_route.odb
	@mkdir -p $$(@D)
	cp $$< $$@

# The rounds add no flop and leave the chains as stitched, so the base's scan reports stand.
$(call revision_dir,$(1),$(2))/scan_chains.rpt $(call revision_dir,$(1),$(2))/scan_chains.order: $(call revision_dir,$(1),$(2))/%: $(BUILD)/$(2)/%
	@mkdir -p $$(@D)
	cp $$< $$@

# ROUNDS
$(foreach pair,$(call eco_chain,$(1),$(2)),$(call eco_round_rules,$(1),$(2),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))
)

# FINAL
# Fill, outputs, routed checks and timing on extracted wires, as the base's last stage writes them.
$(call revision_dir,$(1),$(2))/5_route.odb: $(call revision_dir,$(1),$(2))/$(call eco_last,$(1),$(2)).odb
	cp $$< $$@

$(call revision_dir,$(1),$(2))/final.odb: $(call revision_dir,$(1),$(2))/5_route.odb $(call revision_dir,$(1),$(2))/final.stamp $(call eco_needs_$(2),$(1))
	$$(call eco_stage,$(1),$(2),$(FLOW_DIR)/common/final.tcl,$$(PLACE_ENV),final)

$(addprefix $(call revision_dir,$(1),$(2))/,final.def final.v final.spef): $(call revision_dir,$(1),$(2))/final.odb ;

$(call revision_dir,$(1),$(2))/final.stamp: FORCE
	@scripts/stamp.sh $$@ -s '$$(call eco_env,$(1),$(2)) $$(PLACE_ENV)' $$(call eco_sources,$(2))

$(call revision_dir,$(1),$(2))/final.gds: $(call revision_dir,$(1),$(2))/final.def $(call revision_dir,$(1),$(2))/gds.stamp $(call eco_gds_files_$(2),$(1))
	$$(call stream_gds,$(call revision_dir,$(1),$(2)),$(2),$(call eco_gds_lefs_$(2),$(1)),$(call eco_gds_files_$(2),$(1)))

$(call revision_dir,$(1),$(2))/gds.stamp: FORCE
	@scripts/stamp.sh $$@ -s "$$(KIT_GDS) $$(KIT_LEFS)" $$(FLOW_DIR)/common/def2gds.py

# START TIMING
# The unchanged start at the revision's period, in both modes at SS and FF, before any round.
$(1)-start-timing-$(2): $(call revision_dir,$(REVISION_FROM_$(1)),$(2))/final.odb $(call eco_needs_$(2),$(1))
	$$(call eco_stage,$(1),$(2),$(ECO_SCRIPTS)/timing.tcl,SDC_MODE=func $$(PLACE_ENV) ECO_TIMING_DB=$(call revision_dir,$(REVISION_FROM_$(1)),$(2))/final.odb ECO_TIMING_NAME=$(REVISION_FROM_$(1)),start_timing_func)
	$$(call eco_stage,$(1),$(2),$(ECO_SCRIPTS)/timing.tcl,SDC_MODE=shift $$(PLACE_ENV) ECO_TIMING_DB=$(call revision_dir,$(REVISION_FROM_$(1)),$(2))/final.odb ECO_TIMING_NAME=$(REVISION_FROM_$(1)),start_timing_shift)
	@grep -h -E '^$(REVISION_FROM_$(1))_' $(call revision_dir,$(1),$(2))/logs/start_timing_func.log $(call revision_dir,$(1),$(2))/logs/start_timing_shift.log

# DISTURBANCE
# Every instance that the rounds of this revision and of those before it add, remove, resize, swap or
# move, against the base's placed cells.
$(1)-count-$(2): $(call eco_count_layouts,$(2),$(1))
	$(PYTHON) scripts/eco_count.py --limit-percent $(ECO_TOUCH_LIMIT_PERCENT) $$^ | tee $(call revision_dir,$(1),$(2))/eco_count.txt; \
	  exit $$$${PIPESTATUS[0]}

# EQUIVALENCE
# Each round's netlist and the final one against the frozen RTL, with the hints of the base's synthesis.
equivalence-$(1)-$(2): $(BUILD)/$(2)/synth.v $(foreach round,$(ECO_ROUNDS_$(1)_$(2)),$(call revision_dir,$(1),$(2))/$(round).v) $(call revision_dir,$(1),$(2))/final.v
	@status=0; \
	for netlist in $(foreach round,$(ECO_ROUNDS_$(1)_$(2)),$(call revision_dir,$(1),$(2))/$(round).v) $(call revision_dir,$(1),$(2))/final.v; do \
	  $(MAKE) --no-print-directory equivalence-eco-netlist ECO_EQ_LEVEL=$(2) ECO_EQ_NETLIST=$$$$netlist || status=1; \
	done; \
	exit $$$$status
endef

$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level_rules,$(revision),$(level)))))

# One netlist in a folder of its own beside it, named after the netlist.
.PHONY: equivalence-eco-netlist
equivalence-eco-netlist:
	$(call equivalence_in,$(ECO_EQ_LEVEL),$(ECO_EQ_NETLIST),$(ECO_BOXES_$(ECO_EQ_LEVEL)),$(ECO_SCAN_PINS_$(ECO_EQ_LEVEL)),$(basename $(ECO_EQ_NETLIST)).eqcheck)

# PARTITION VIEWS
# Written as the base's are, one corner a session and without the driving cell, at the revision's period.
ECO_VIEW_ENV = $(TREE_ENV) SDC_DRIVERS=0 VIEW_STAGE=final

# $(call eco_view_rules,REVISION)
define eco_view_rules
$(call revision_dir,$(1),fec_partition)/fec_partition.lef: $(call revision_dir,$(1),fec_partition)/final.odb $(call revision_dir,$(1),fec_partition)/views.stamp
	$$(call eco_stage,$(1),fec_partition,$(FLOW_DIR)/partition/views.tcl,$$(ECO_VIEW_ENV) VIEW_CORNER=SS,views_ss)
	$$(call eco_stage,$(1),fec_partition,$(FLOW_DIR)/partition/views.tcl,$$(ECO_VIEW_ENV) VIEW_CORNER=TT,views_tt)
	$$(call eco_stage,$(1),fec_partition,$(FLOW_DIR)/partition/views.tcl,$$(ECO_VIEW_ENV) VIEW_CORNER=FF,views_ff)

$(filter %.lib,$(call eco_views,$(1))): $(call revision_dir,$(1),fec_partition)/fec_partition.lef ;

$(call revision_dir,$(1),fec_partition)/views.stamp: FORCE
	@scripts/stamp.sh $$@ -s '$$(call eco_env,$(1),fec_partition) $$(ECO_VIEW_ENV)' $$(call eco_sources,fec_partition)

$(1)-fec_partition: $(call eco_views,$(1))
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_view_rules,$(revision))))

# The count must fail on a layout that touches more than its share.
eco-count-test:
	@if $(PYTHON) scripts/eco_count.py tests/cases/eco_count/base.def tests/cases/eco_count/over.def; then \
	  echo "FAIL eco-count-test: the count passed a layout over its share"; exit 1; fi
	@if $(PYTHON) scripts/eco_count.py tests/cases/eco_count/base.def tests/cases/eco_count/unplaced.def; then \
	  echo "FAIL eco-count-test: the count passed a layout that it cannot read"; exit 1; fi
	@$(PYTHON) scripts/eco_count.py tests/cases/eco_count/base.def tests/cases/eco_count/within.def
	@echo "PASS eco-count-test"
