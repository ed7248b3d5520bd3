# HAND-OFF VIEWS
# The four revisions are handed over side by side, each level in build/handoff/<revision>/<level>/.
# The ECO revision and the grade are read from the folders that eco/eco.mk builds, and the compact
# derivative from those of flow/flow.mk's variant, with the file names of the base, and take their
# periods from there.
.SECONDEXPANSION:
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_tmp
HANDOFF_REVISIONS := base eco grade compact
HANDOFF_PERIOD_base := 869.6
HANDOFF_PERIOD_eco = $(ECO_PERIOD_PS)
HANDOFF_PERIOD_grade = $(GRADE_PERIOD_PS)
HANDOFF_PERIOD_compact = $(COMPACT_PERIOD_PS)
HANDOFF_SUFFIX_base :=
HANDOFF_SUFFIX_eco := _eco
HANDOFF_SUFFIX_grade := _grade
HANDOFF_SUFFIX_compact := _compact
HANDOFF_CORNERS := ss tt ff
HANDOFF_CORNER_ss := SS
HANDOFF_CORNER_tt := TT
HANDOFF_CORNER_ff := FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 2

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS) $(LEVELS)) handoff-compact-views pin-tables pin-tables-compact pin-tables-check

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(call handoff_source,REVISION,LEVEL)
handoff_source = $(BUILD)/$(2)$(HANDOFF_SUFFIX_$(1))
# $(call handoff_files,REVISION,LEVEL)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# LAYOUT, NETLIST, PARASITICS AND CONSTRAINTS
# The kit has one set of extraction rules, so the SPEF of every corner is the one extraction of the
# flow. Constraints are written out for each mode at the revision's period (scripts/handoff_sdc.tcl).
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(call handoff_source,$(1),$(2))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(call handoff_source,$(1),$(2))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef): $(call handoff_source,$(1),$(2))/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: private PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: $(addprefix $(call handoff_source,$(1),$(2))/,final.odb final.spef) \
    $(SDC_$(2)) scripts/handoff_sdc.tcl $(FLOW_DIR)/common/setup.tcl $(call handoff_blocks,$(1),$(2),ss)
	@test -n "$$(HANDOFF_PERIOD_$(1))" || { echo "handoff: no clk_core period for the $(1) revision" >&2; exit 1; }
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/$(2)
	cd $(HANDOFF_WORK)/$(1)/$(2) && RESULTS_DIR=$(HANDOFF_WORK)/$(1)/$(2) REPORTS_DIR=$(HANDOFF_WORK)/$(1)/$(2) \
	  THREADS=$(HANDOFF_THREADS) $(call handoff_block_env,$(1),$(2)) \
	  VIEW_DB=$(call handoff_source,$(1),$(2))/final.odb VIEW_SPEF=$(call handoff_source,$(1),$(2))/final.spef \
	  SDC_FILES="$(addprefix $(CURDIR)/,$(SDC_$(2)))" SDC_MODE=$$* CORE_PERIOD_PS=$$(HANDOFF_PERIOD_$(1)) SDC_OUT=$$@ \
	  $$(PNR) $(CURDIR)/scripts/handoff_sdc.tcl > sdc_$$*.log 2>&1 || { tail -20 sdc_$$*.log; rm -f $$@; exit 1; }
endef

# Partition views of the top's revision, for the sessions that read the top.
handoff_blocks = $(if $(BOXES_$(2)),$(foreach block,$(BOXES_$(2)),$(call handoff_source,$(1),$(block))/$(block).lef \
  $(call handoff_source,$(1),$(block))/$(block)_$(3).lib))
handoff_block_env = $(if $(BOXES_$(2)),BLOCK_LEFS="$(foreach block,$(BOXES_$(2)),$(call handoff_source,$(1),$(block))/$(block).lef)" \
  $(foreach corner,$(HANDOFF_CORNERS),BLOCK_LIBS_$(HANDOFF_CORNER_$(corner))="$(foreach block,$(BOXES_$(2)),$(call handoff_source,$(1),$(block))/$(block)_$(corner).lib)"))

# PARTITION VIEWS
# The flow writes the partition's abstract and timing views.
define handoff_partition_views
$(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)): \
    $(HANDOFF_DIR)/$(1)/$(2)/%: $(call handoff_source,$(1),$(2))/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# TOP VIEWS
# The top's timing views and abstract are written here from its routed database, the views one corner
# a session as the partition's are in the flow.
define handoff_top_views
$(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)): private PNR_THREADS = $(HANDOFF_THREADS)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib) &: \
    $(addprefix $(call handoff_source,$(1),$(2))/,final.odb final.spef) $(SDC_$(2)) scripts/top_views.tcl \
    $(addprefix $(FLOW_DIR)/,common/setup.tcl top/settings.tcl) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_blocks,$(1),$(2),$(corner)))
	@test -n "$$(HANDOFF_PERIOD_$(1))" || { echo "handoff: no clk_core period for the $(1) revision" >&2; exit 1; }
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/$(2)
	@for corner in $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORNER_$(corner))); do \
	  echo "top views: $(1) $$$$corner"; \
	  ( cd $(HANDOFF_WORK)/$(1)/$(2) && RESULTS_DIR=$(HANDOFF_WORK)/$(1)/$(2) REPORTS_DIR=$(HANDOFF_WORK)/$(1)/$(2) \
	    THREADS=$(HANDOFF_THREADS) $(call handoff_block_env,$(1),$(2)) \
	    VIEW_DB=$(call handoff_source,$(1),$(2))/final.odb VIEW_SPEF=$(call handoff_source,$(1),$(2))/final.spef \
	    VIEW_CORNER=$$$$corner SDC_FILES="$(addprefix $(CURDIR)/,$(SDC_$(2)))" SDC_MODE=func \
	    CORE_PERIOD_PS=$$(HANDOFF_PERIOD_$(1)) SDC_DRIVERS=0 SCAN_EN_FREE=1 \
	    $$(PNR) $(CURDIR)/scripts/top_views.tcl > views_$$$$corner.log 2>&1 ) \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(2)/views_$$$$corner.log; exit 1; }; \
	done
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(corner).lib) $$(@D)/

$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(call handoff_source,$(1),$(2))/final.odb scripts/top_abstract.tcl \
    $(call handoff_blocks,$(1),$(2),ss) $(addprefix $(FLOW_DIR)/,common/setup.tcl common/bands.tcl top/settings.tcl)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/$(2)
	cd $(HANDOFF_WORK)/$(1)/$(2) && RESULTS_DIR=$(HANDOFF_WORK)/$(1)/$(2) REPORTS_DIR=$(HANDOFF_WORK)/$(1)/$(2) \
	  THREADS=$(HANDOFF_THREADS) $(call handoff_block_env,$(1),$(2)) VIEW_DB=$(call handoff_source,$(1),$(2))/final.odb \
	  $$(PNR) $(CURDIR)/scripts/top_abstract.tcl > abstract.log 2>&1 || { tail -20 abstract.log; exit 1; }
	cp $(HANDOFF_WORK)/$(1)/$(2)/$(2).lef $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(filter-out $(TOP),$(LEVELS)),$(eval $(call handoff_partition_views,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top_views,$(revision),$(TOP))))

# ECO SCRIPTS AND RECORDS
# A revision made by ECO carries the round scripts that it is built from, those of the revisions
# before it included, and the records of its rounds.
HANDOFF_ECO_COMMON := eco/eco.mk eco/eco_steps.tcl eco/timing.tcl
HANDOFF_ECO_SOURCES_eco := $(HANDOFF_ECO_COMMON) $(foreach level,$(LEVELS),eco/$(ECO_ROUNDS_eco_$(level)).tcl) \
  runs/eco_partition.rst runs/eco_top.rst
HANDOFF_ECO_SOURCES_grade := $(HANDOFF_ECO_SOURCES_eco) $(foreach level,$(LEVELS),eco/$(ECO_ROUNDS_grade_$(level)).tcl) \
  runs/eco_grade.rst
handoff_eco_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_ECO_SOURCES_$(1)))

define handoff_eco_rules
$(call handoff_eco_files,$(1)): $(HANDOFF_DIR)/$(1)/%: %
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach revision,eco grade,$(eval $(call handoff_eco_rules,$(revision))))

# REVISIONS
# Each revision ends with a list of its files and their checksums, and with the pin tables checked
# against its abstracts, since the pins are frozen for every revision. The derivative's build is
# brought up to date first by a make of its own, since its rules live in the variant's make.
$(addprefix handoff-,$(filter-out compact,$(HANDOFF_REVISIONS))): handoff-%: $(HANDOFF_DIR)/%/manifest.txt
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/pin_table.py --check $(HANDOFF_DIR)/$*/$$level/$$level.lef doc/pins_$$level.rst || exit 1; \
	done

handoff-compact-views: $(HANDOFF_DIR)/compact/manifest.txt
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/pin_table.py --check $(HANDOFF_DIR)/compact/$$level/$$level.lef doc/pins_$${level}_compact.rst || exit 1; \
	done

handoff-compact: compact
	+$(MAKE) --no-print-directory handoff-compact-views

$(addprefix handoff-,$(LEVELS)): handoff-%: $$(foreach revision,$$(HANDOFF_REVISIONS),$$(call handoff_files,$$(revision),$$*))

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(HANDOFF_DIR)/$(revision)/manifest.txt: \
  $(foreach level,$(LEVELS),$(call handoff_files,$(revision),$(level))) $(call handoff_eco_files,$(revision))))

$(addprefix $(HANDOFF_DIR)/,$(addsuffix /manifest.txt,$(HANDOFF_REVISIONS))): $(HANDOFF_DIR)/%/manifest.txt:
	@{ echo "revision $*"; \
	  echo "clk_core period $(HANDOFF_PERIOD_$*) ps"; \
	  echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	  cd $(@D) && find . -type f ! -name 'manifest.txt*' | sort | xargs sha256sum; } > $@.part
	mv $@.part $@
	@echo "handoff: $* revision in $(@D)"

# PIN TABLES
# The committed tables come from the base revision's abstracts.
pin-tables: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/base/$(level)/$(level).lef)
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/pin_table.py $(HANDOFF_DIR)/base/$$level/$$level.lef doc/pins_$$level.rst || exit 1; \
	done

# The derivative's tables come from its own abstracts (make handoff-compact first).
pin-tables-compact:
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/pin_table.py $(HANDOFF_DIR)/compact/$$level/$$level.lef doc/pins_$${level}_compact.rst || exit 1; \
	done

pin-tables-check: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/base/$(level)/$(level).lef)
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/pin_table.py --check $(HANDOFF_DIR)/base/$$level/$$level.lef doc/pins_$$level.rst || exit 1; \
	done
