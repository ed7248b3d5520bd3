FLOW_DIR ?= $(CURDIR)/flow
BUILD ?= $(CURDIR)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 4

PARTITION := fec_partition
TOP := karpathos_fec
# A derivative (FLOW_VARIANT=compact) builds from the same synthesized netlists in folders of its own,
# with its settings files (flow/VARIANT/LEVEL.tcl) and its own period (FLOW_PERIOD_PS).
FLOW_VARIANT ?=
PARTITION_DIR := $(BUILD)/$(PARTITION)$(if $(FLOW_VARIANT),_$(FLOW_VARIANT))
TOP_DIR := $(BUILD)/$(TOP)$(if $(FLOW_VARIANT),_$(FLOW_VARIANT))

PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)/synth.v
PARTITION_SDC ?= $(CURDIR)/constraints/$(PARTITION).sdc $(CURDIR)/constraints/$(PARTITION)_scan.sdc
TOP_NETLIST ?= $(BUILD)/$(TOP)/synth.v
TOP_SDC ?= $(CURDIR)/constraints/$(TOP).sdc $(CURDIR)/constraints/$(TOP)_scan.sdc

# Placement times the functional mode with scan held off. The enable is left free from the clock tree
# on, so that shift paths get hold repair.
PNR_SDC_ENV = SDC_MODE=func CORE_PERIOD_PS=$(or $(FLOW_PERIOD_PS),$(CORE_PERIOD_PS),869.6)$(if $(FLOW_VARIANT), FLOW_VARIANT=$(FLOW_VARIANT))
PLACE_ENV = SCAN_EN_FREE=0
TREE_ENV = SCAN_EN_FREE=1

export FLOW_DIR PLATFORM_DIR
export THREADS := $(PNR_THREADS)

KLAYOUT ?= klayout
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

define run_stage
	@test -n "$(PNR)" || { echo "flow.mk: PNR is not set by tools/tools.mk" >&2; exit 1; }
	@mkdir -p $(1)/logs
	cd $(1) && RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports $(3) \
	  $(PNR) $(FLOW_DIR)/$(2) > $(1)/logs/$(notdir $(basename $(2)))$(4).log 2>&1 \
	  || { tail -20 $(1)/logs/$(notdir $(basename $(2)))$(4).log; exit 1; }
endef

# $(call stream_gds,LEVEL DIR,TOP,EXTRA LEFS,EXTRA GDS)
# The platform keeps no layout of fakeram_256x64, so it stays a black box in the GDS.
define stream_gds
	cd $(1) && $(KLAYOUT) -zz -rd def_file=$(1)/final.def -rd top=$(2) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(3)" -rd gds="$(KIT_GDS) $(4)" -rd black_boxes=fakeram_256x64 -rd out=$(1)/final.gds \
	  -r $(FLOW_DIR)/common/def2gds.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
endef

PARTITION_ENV = NETLIST=$(PARTITION_NETLIST) SDC_FILES="$(PARTITION_SDC)" $(PNR_SDC_ENV) FLOW_LEVEL=partition
TOP_ENV = NETLIST=$(TOP_NETLIST) SDC_FILES="$(TOP_SDC)" $(PNR_SDC_ENV) FLOW_LEVEL=top \
  BLOCK_LEFS=$(PARTITION_DIR)/$(PARTITION).lef \
  BLOCK_LIBS_SS=$(PARTITION_DIR)/$(PARTITION)_ss.lib BLOCK_LIBS_FF=$(PARTITION_DIR)/$(PARTITION)_ff.lib \
  BLOCK_SCAN_CHAINS=$(PARTITION_DIR)/scan_chains.rpt

.PHONY: partition-floorplan partition-place partition-cts partition-groute partition-route partition-views
.PHONY: top-floorplan top-place top-cts top-groute top-route check-floorplan check-routed layout-pictures

# PARTITION
partition-floorplan: $(PARTITION_DIR)/1_floorplan.odb
partition-place: $(PARTITION_DIR)/2_place.odb
partition-cts: $(PARTITION_DIR)/3_cts.odb
partition-groute: $(PARTITION_DIR)/4_groute.odb
partition-route: $(PARTITION_DIR)/final.def $(PARTITION_DIR)/final.gds
partition-views: $(PARTITION_DIR)/$(PARTITION).lef

$(PARTITION_DIR)/1_floorplan.odb: $(PARTITION_NETLIST) $(PARTITION_DIR)/1_floorplan.stamp
	$(call run_stage,$(PARTITION_DIR),partition/floorplan.tcl,$(PARTITION_ENV) $(PLACE_ENV))

$(PARTITION_DIR)/2_place.odb: $(PARTITION_DIR)/1_floorplan.odb $(PARTITION_DIR)/2_place.stamp
	$(call run_stage,$(PARTITION_DIR),partition/place.tcl,$(PARTITION_ENV) $(PLACE_ENV))

$(PARTITION_DIR)/3_cts.odb: $(PARTITION_DIR)/2_place.odb $(PARTITION_DIR)/3_cts.stamp
	$(call run_stage,$(PARTITION_DIR),partition/cts.tcl,$(PARTITION_ENV) $(TREE_ENV))

$(PARTITION_DIR)/4_groute.odb: $(PARTITION_DIR)/3_cts.odb $(PARTITION_DIR)/4_groute.stamp
	$(call run_stage,$(PARTITION_DIR),common/groute.tcl,$(PARTITION_ENV) $(TREE_ENV))

$(PARTITION_DIR)/5_route.odb: $(PARTITION_DIR)/4_groute.odb $(PARTITION_DIR)/5_route.stamp
	$(call run_stage,$(PARTITION_DIR),common/droute.tcl,$(PARTITION_ENV) $(TREE_ENV))

$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/5_route.odb $(PARTITION_DIR)/final.stamp
	$(call run_stage,$(PARTITION_DIR),common/final.tcl,$(PARTITION_ENV) $(PLACE_ENV))

$(PARTITION_DIR)/final.def $(PARTITION_DIR)/final.v $(PARTITION_DIR)/final.spef: $(PARTITION_DIR)/final.odb ;

$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.def $(PARTITION_DIR)/gds.stamp
	$(call stream_gds,$(PARTITION_DIR),$(PARTITION),,)

# Views for the top, one corner a session, without the driving cell on the ports, from the routed
# database with extracted wires.
PARTITION_VIEW_STAGE ?= final
VIEW_ENV = $(PARTITION_ENV) $(TREE_ENV) SDC_DRIVERS=0 VIEW_STAGE=$(PARTITION_VIEW_STAGE)

$(PARTITION_DIR)/$(PARTITION).lef: $(PARTITION_DIR)/$(PARTITION_VIEW_STAGE).odb $(PARTITION_DIR)/views.stamp
	$(call run_stage,$(PARTITION_DIR),partition/views.tcl,$(VIEW_ENV) VIEW_CORNER=SS,_ss)
	$(call run_stage,$(PARTITION_DIR),partition/views.tcl,$(VIEW_ENV) VIEW_CORNER=TT,_tt)
	$(call run_stage,$(PARTITION_DIR),partition/views.tcl,$(VIEW_ENV) VIEW_CORNER=FF,_ff)

$(PARTITION_DIR)/$(PARTITION)_ss.lib $(PARTITION_DIR)/$(PARTITION)_tt.lib $(PARTITION_DIR)/$(PARTITION)_ff.lib: \
    $(PARTITION_DIR)/$(PARTITION).lef ;

# TOP
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/2_place.odb
top-cts: $(TOP_DIR)/3_cts.odb
top-groute: $(TOP_DIR)/4_groute.odb
top-route: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(PARTITION_DIR)/$(PARTITION).lef $(TOP_DIR)/1_floorplan.stamp
	$(call run_stage,$(TOP_DIR),top/floorplan.tcl,$(TOP_ENV) $(PLACE_ENV))

$(TOP_DIR)/2_place.odb: $(TOP_DIR)/1_floorplan.odb $(PARTITION_DIR)/scan_chains.rpt $(TOP_DIR)/2_place.stamp
	$(call run_stage,$(TOP_DIR),top/place.tcl,$(TOP_ENV) $(PLACE_ENV))

$(TOP_DIR)/3_cts.odb: $(TOP_DIR)/2_place.odb $(TOP_DIR)/3_cts.stamp
	$(call run_stage,$(TOP_DIR),top/cts.tcl,$(TOP_ENV) $(TREE_ENV))

$(TOP_DIR)/4_groute.odb: $(TOP_DIR)/3_cts.odb $(TOP_DIR)/4_groute.stamp
	$(call run_stage,$(TOP_DIR),common/groute.tcl,$(TOP_ENV) $(TREE_ENV))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_groute.odb $(TOP_DIR)/5_route.stamp
	$(call run_stage,$(TOP_DIR),common/droute.tcl,$(TOP_ENV) $(TREE_ENV))

$(TOP_DIR)/final.odb: $(TOP_DIR)/5_route.odb $(TOP_DIR)/final.stamp
	$(call run_stage,$(TOP_DIR),common/final.tcl,$(TOP_ENV) $(PLACE_ENV))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(PARTITION_DIR)/final.gds $(TOP_DIR)/gds.stamp
	$(call stream_gds,$(TOP_DIR),$(TOP),$(PARTITION_DIR)/$(PARTITION).lef,$(PARTITION_DIR)/final.gds)

# The placement stage stitches the chains and writes their report and order beside its database.
$(PARTITION_DIR)/scan_chains.rpt $(PARTITION_DIR)/scan_chains.order: $(PARTITION_DIR)/2_place.odb ;
$(TOP_DIR)/scan_chains.rpt $(TOP_DIR)/scan_chains.order: $(TOP_DIR)/2_place.odb ;

$(PARTITION_DIR)/%.def: $(PARTITION_DIR)/%.odb ;
$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb ;

# STAGE STAMPS
# A stage runs again when the content of what it reads changes, or when the stage before it has run
# again; a change of date alone reruns nothing. Each stamp holds the hash of the stage's settings and
# of every script, constraint and hook that a stage of its level can source, so a change to a shared
# script reruns both levels.
LEVEL_SOURCES_partition = $(PARTITION_SDC) $(sort $(wildcard $(FLOW_DIR)/common/*.tcl) $(wildcard $(FLOW_DIR)/partition/*.tcl)) $(PNR_HOOK) \
  $(if $(FLOW_VARIANT),$(FLOW_DIR)/$(FLOW_VARIANT)/partition.tcl)
LEVEL_SOURCES_top = $(TOP_SDC) $(sort $(wildcard $(FLOW_DIR)/common/*.tcl) $(wildcard $(FLOW_DIR)/top/*.tcl)) $(PNR_HOOK) \
  $(if $(FLOW_VARIANT),$(FLOW_DIR)/$(FLOW_VARIANT)/top.tcl)
STAGE_ENV_1_floorplan = $(PLACE_ENV)
STAGE_ENV_2_place = $(PLACE_ENV)
STAGE_ENV_3_cts = $(TREE_ENV)
STAGE_ENV_4_groute = $(TREE_ENV)
STAGE_ENV_5_route = $(TREE_ENV)
STAGE_ENV_final = $(PLACE_ENV)
STAGES := 1_floorplan 2_place 3_cts 4_groute 5_route final

$(addprefix $(PARTITION_DIR)/,$(addsuffix .stamp,$(STAGES))): $(PARTITION_DIR)/%.stamp: FORCE
	@scripts/stamp.sh $@ -s '$(PARTITION_ENV) $(STAGE_ENV_$*)' $(LEVEL_SOURCES_partition)

$(addprefix $(TOP_DIR)/,$(addsuffix .stamp,$(STAGES))): $(TOP_DIR)/%.stamp: FORCE
	@scripts/stamp.sh $@ -s '$(TOP_ENV) $(STAGE_ENV_$*)' $(LEVEL_SOURCES_top)

$(PARTITION_DIR)/views.stamp: FORCE
	@scripts/stamp.sh $@ -s '$(VIEW_ENV)' $(LEVEL_SOURCES_partition)

$(PARTITION_DIR)/gds.stamp $(TOP_DIR)/gds.stamp: FORCE
	@scripts/stamp.sh $@ -s "$(KIT_GDS) $(KIT_LEFS)" $(FLOW_DIR)/common/def2gds.py


# CHECKS AND PICTURES
CHECK_ENV = FLOW_VARIANT=$(FLOW_VARIANT)
check-floorplan: $(PARTITION_DIR)/2_place.def $(TOP_DIR)/2_place.def
	$(CHECK_ENV) scripts/check_floorplan.sh partition $(PARTITION_DIR)/1_floorplan.def $(PARTITION_DIR)/2_place.def
	$(CHECK_ENV) scripts/check_floorplan.sh top $(TOP_DIR)/1_floorplan.def $(TOP_DIR)/2_place.def $(PARTITION_DIR)/$(PARTITION).lef

# The placed checks again on the routed layouts, after tree and repair have changed the chains.
check-routed: $(PARTITION_DIR)/final.def $(TOP_DIR)/final.def
	$(CHECK_ENV) scripts/check_floorplan.sh partition $(PARTITION_DIR)/1_floorplan.def $(PARTITION_DIR)/final.def
	$(CHECK_ENV) scripts/check_floorplan.sh top $(TOP_DIR)/1_floorplan.def $(TOP_DIR)/final.def $(PARTITION_DIR)/$(PARTITION).lef

PICTURE_SUFFIX := $(if $(FLOW_VARIANT),_$(FLOW_VARIANT))
layout-pictures: $(PARTITION_DIR)/final.def $(TOP_DIR)/final.def
	PICTURE_WIDTH=320 scripts/layout_picture.sh partition $(PARTITION_DIR)/final.def doc/images/fec_partition$(PICTURE_SUFFIX).png
	PICTURE_WIDTH=700 scripts/layout_picture.sh top $(TOP_DIR)/final.def doc/images/karpathos_fec$(PICTURE_SUFFIX).png $(PARTITION_DIR)/$(PARTITION).lef

# COMPACT DERIVATIVE
# The derivative's two levels are built by this file's rules run again with the variant set, in
# build/fec_partition_compact and build/karpathos_fec_compact, from the base's synthesized netlists
# and at 833.3 ps from the first stage. make compact-partition-STAGE and compact-top-STAGE run one
# level up to a stage (floorplan, place, cts, groute, route).
COMPACT_PERIOD_PS := 833.3
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=compact FLOW_PERIOD_PS=$(COMPACT_PERIOD_PS)
.PHONY: compact compact-fec_partition compact-karpathos_fec compact-check-floorplan compact-layout-pictures
.PHONY: compact-check-floorplan-test early-compact-fec_partition early-compact-karpathos_fec equivalence-compact-fec_partition equivalence-compact-karpathos_fec

ifeq ($(FLOW_VARIANT),)
compact: compact-karpathos_fec

compact-fec_partition: $(BUILD)/$(PARTITION)/synth.v
	+$(COMPACT_MAKE) partition-route partition-views

compact-karpathos_fec: compact-fec_partition $(BUILD)/$(TOP)/synth.v
	+$(COMPACT_MAKE) top-route

compact-partition-%: $(BUILD)/$(PARTITION)/synth.v
	+$(COMPACT_MAKE) partition-$*

compact-top-%: compact-fec_partition $(BUILD)/$(TOP)/synth.v
	+$(COMPACT_MAKE) top-$*

# The floorplan check with the derivative's settings, on the placed and the routed layouts.
compact-check-floorplan: compact
	+$(COMPACT_MAKE) check-floorplan check-routed

compact-layout-pictures: compact
	+$(COMPACT_MAKE) layout-pictures

# The derivative's floorplan check must fail on the released layouts, whose outline, utilization and
# pin order it does not allow.
compact-check-floorplan-test: $(BUILD)/$(PARTITION)/2_place.def $(BUILD)/$(TOP)/2_place.def
	@if FLOW_VARIANT=compact scripts/check_floorplan.sh partition $(BUILD)/$(PARTITION)/1_floorplan.def \
	  $(BUILD)/$(PARTITION)/2_place.def > /dev/null; then \
	  echo "FAIL compact-check-floorplan-test: the check passed the released partition"; exit 1; fi
	@if FLOW_VARIANT=compact scripts/check_floorplan.sh top $(BUILD)/$(TOP)/1_floorplan.def $(BUILD)/$(TOP)/2_place.def \
	  $(BUILD)/$(PARTITION)/$(PARTITION).lef > /dev/null; then \
	  echo "FAIL compact-check-floorplan-test: the check passed the released top"; exit 1; fi
	@echo "PASS compact-check-floorplan-test"

# Sign-off's early run on the placed layout, and the routed netlist against the RTL, of each level.
early-compact-fec_partition early-compact-karpathos_fec: early-compact-%: compact-%
	$(SIGNOFF) run signoff/$*.toml -D revision=compact --early $(BUILD)/$*_compact/2_place.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$*-compact.early

equivalence-compact-fec_partition equivalence-compact-karpathos_fec: equivalence-compact-%: compact-%
	$(MAKE) --no-print-directory equivalence-eco-netlist ECO_EQ_LEVEL=$* ECO_EQ_NETLIST=$(BUILD)/$*_compact/final.v
endif
