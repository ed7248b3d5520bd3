SHELL := /bin/bash
.DEFAULT_GOAL := synth

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
BUILD := $(CURDIR)/build

# Base revision at 1.15 GHz; the ECO revision builds with CORE_PERIOD_PS=833.3.
CORE_PERIOD_PS ?= 869.6

RTL_FILES := rtl/fec_pkg.sv $(filter-out rtl/fec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LEVELS := fec_partition karpathos_fec
SDC_fec_partition := constraints/fec_partition.sdc constraints/fec_partition_scan.sdc
SDC_karpathos_fec := constraints/karpathos_fec.sdc constraints/karpathos_fec_scan.sdc
BOXES_fec_partition :=
BOXES_karpathos_fec := fec_partition
SCAN_PINS_fec_partition :=
SCAN_PINS_karpathos_fec := u_partition_0.scan_in=scan_in
UNITS_fec_partition := part_receive part_store part_combiner fec_core part_writer part_drain part_control ring_node
UNITS_karpathos_fec := top_reset top_llr_input top_distributor top_spine top_collector ring_hub

include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
-include scripts/checks.mk
-include scripts/signoff.mk
-include scripts/handoff.mk
-include scripts/ci.mk

# Files that the physical flow writes for each level. flow/flow.mk may name others.
EARLY_fec_partition ?= $(BUILD)/fec_partition/2_place.def
EARLY_karpathos_fec ?= $(BUILD)/karpathos_fec/2_place.def
EQ_NETLIST_fec_partition ?= $(BUILD)/fec_partition/final.v
EQ_NETLIST_karpathos_fec ?= $(BUILD)/karpathos_fec/final.v
FINAL_fec_partition ?= $(addprefix $(BUILD)/fec_partition/,final.def final.gds)
FINAL_karpathos_fec ?= $(addprefix $(BUILD)/karpathos_fec/,final.def final.gds)
VIEWS_fec_partition ?= $(addprefix $(BUILD)/fec_partition/,fec_partition.lef fec_partition_ss.lib fec_partition_tt.lib fec_partition_ff.lib)

.PHONY: flow-gate $(addprefix flow-gate-,$(LEVELS))
.PHONY: all ci signoff-ci model model-test unit bench four-state synth synth-units early signoff equivalence handoff clean FORCE
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix synth-units-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))
.PHONY: $(addprefix equivalence-,$(LEVELS)) $(addprefix handoff-,$(LEVELS)) $(addprefix signoff-ci-,$(LEVELS))
.SECONDEXPANSION:

all: synth handoff

# A routed level must have no router violation, negative slack, unconstrained endpoint,
# unmatched name, unconnected supply pin, unrouted net or illegal macro that signoff/pending
# does not list.
flow-gate: $(addprefix flow-gate-,$(LEVELS))

$(addprefix flow-gate-,$(LEVELS)): flow-gate-%: $(BUILD)/%/final.def
	$(PYTHON) scripts/flow_gate.py $* --build build --platform $(ASAP7_DIR) --sdc $(SDC_$*)

# MODEL AND BENCHES
model:
	$(PYTHON) model/gen_cases.py tests/cases

model-test:
	$(PYTHON) -m pytest -q model

unit:
	@scripts=$$(ls tests/unit/run_*.sh 2>/dev/null); \
	if [ -z "$$scripts" ]; then echo "unit: no tests/unit/run_*.sh to run" >&2; exit 1; fi; \
	for script in $$scripts; do echo "== $$script"; bash $$script || exit 1; done

bench:
	bash tb/run_bench.sh

four-state:
	bash tb/run_bench.sh four-state

# SYNTHESIS
# A stamp holds the hash of everything that synthesis reads, so a level is
# synthesized again when a file's content changes and not when only its date does.
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl
SYNTH_SETTINGS = $(CORE_PERIOD_PS) $(SYNTH_DONT_USE) $(SYNTH_LIBS) $(ASAP7_LEFS)
SYNTH_STAMPS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.stamp)
SYNTH_NETLISTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v
	$(PYTHON) scripts/vt_share.py $< | tee build/$*/vt_share.txt

$(SYNTH_STAMPS): $(BUILD)/%/synth.stamp: FORCE
	@scripts/stamp.sh $@ -s "$(SYNTH_SETTINGS) $(BOXES_$*)" $(SYNTH_INPUTS) $(SDC_$*)

$(SYNTH_NETLISTS): $(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synthesize,$*,$(SDC_$*),$(BOXES_$*),build/$*,)

# Cell counts by unit come from a separate run that keeps the units apart.
synth-units: $(addprefix synth-units-,$(LEVELS))

$(addprefix synth-units-,$(LEVELS)): synth-units-%:
	$(call synthesize,$*,$(SDC_$*),$(BOXES_$*),build/$*/units,$(UNITS_$*))

# EARLY SIGN-OFF
# Constraints of each level on its placed DEF, or on its netlist until it is placed.
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_$$*)
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) -j $(SIGNOFF_JOBS) --out build/signoff/$*.early

# SIGN-OFF

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan held off.
equivalence: $(addprefix equivalence-,$(LEVELS))

$(addprefix equivalence-,$(LEVELS)): equivalence-%: $(BUILD)/%/synth.v $$(EQ_NETLIST_$$*)
	$(call equivalence,$*,$(EQ_NETLIST_$*),$(BOXES_$*),$(SCAN_PINS_$*))

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) signoff handoff)

FORCE:
