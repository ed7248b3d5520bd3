# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

# KIT VIEWS
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_SS_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
ASAP7_MACRO_LIBS := $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib
ASAP7_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef

# The first library sets the units (ps, fF), so the macro's Liberty (ns, pF) comes last.
SYNTH_LIBS := $(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS)

# Barred in synthesis: the platform's weak cells, flops without a scan twin
# (DFFHQx4, DFFLQx4 and the asynchronous DFFASRHQNx1), latches, the scan flops
# that the flow swaps in, and every clock gate but the wrapper's ICGx1.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# SYNTHESIS
# $(call synthesize,TOP,SDC files,black boxes,output folder,modules kept apart)
define synthesize
	@mkdir -p $(4)
	@rm -f $(4)/synth.record
	@echo "synthesis: $(1) into $(4)"
	@SDC_MODE=func CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	$(GATESYN) --run-record $(4)/synth.record tools/synth.tcl \
	  -top $(1) -out $(4) -rtl "$(RTL_FILES)" -sdc "$(2)" -blackbox "$(3)" -keep "$(5)" \
	  -resets "rst_core_n rst_ring_n" -threads $(SYNTH_THREADS) \
	  -libs "$(SYNTH_LIBS)" -lefs "$(ASAP7_LEFS)" -rc $(ASAP7_DIR)/setRC.tcl \
	  -dont_use "$(SYNTH_DONT_USE)" \
	  > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042|PROOF-001' $(4)/synth.log || true
endef

# PLACE AND ROUTE
# flow/flow.mk runs each stage as $(PNR) SCRIPT.
PNR = $(LAYPNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
# Settings of laypnr's own, sourced by the stages after loading (flow/ names no tool).
PNR_HOOK := $(CURDIR)/tools/pnr_hook.tcl
export PNR_HOOK

# FOUR-STATE SIMULATION
# Runners take the simulator from FOUR_STATE_SIM, as in $$FOUR_STATE_SIM -f FILES.f --top TB.
FOUR_STATE_SIM := $(POPPY) sim
export FOUR_STATE_SIM

# EQUIVALENCE
# $(call equivalence,TOP,NETLIST,black boxes,scan pins to put back as INSTANCE.PIN=NET)
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs in in/. Scan is held off, the
# scan outputs are taken off both sides, and block scan inputs that the flow
# stitched are put back on the nets of the RTL.
define equivalence
$(call equivalence_in,$(1),$(2),$(3),$(4),build/$(1)/eqcheck)
endef

# $(call equivalence_in,TOP,NETLIST,black boxes,scan pins,WORKING FOLDER)
# The same proof in a folder of its own, for the netlists of the ECO rounds. The
# hints are those of the level's synthesis of the frozen RTL.
define equivalence_in
	@test -f $(2) || { echo "equivalence: $(2) is missing" >&2; exit 1; }
	@test -d build/$(1)/stages || { echo "equivalence: build/$(1)/stages is missing, run make synth" >&2; exit 1; }
	@echo "equivalence: $(2) against the RTL of $(1)"
	@rm -rf $(5)
	@mkdir -p $(5)/in
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(3)) \
	  --remove-port scan_out -o $(5)/in/ref.v --findings $(5)/in/findings.txt \
	  $(RTL_FILES) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	@$(PYTHON) scripts/remove_scan.py --top $(1) --port scan_out $(addprefix --connect ,$(4)) \
	  $(2) $(5)/in/net.v
	@cp -r build/$(1)/stages $(5)/in/stages
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(5)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(1)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  -e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e "s|,\]|]|" tools/equivalence_job.yaml > $(5)/job.yaml
	@cd "$$(cd $(5) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
endef
