# PROJECT'S OWN SIGN-OFF CHECKS
# Each target reads the routed build of both levels, fails on a miss, and fails when it
# cannot run. Results go to build/own_checks/<check>/.
OWN_CHECKS_DIR := $(BUILD)/own_checks
OWN_CHECKS := flat-timing scan-shift reset-four-state slvt-share port-skew
OWN_CHECK_LEVELS := fec_partition karpathos_fec

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, so that one miss does not hide the others.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# FLAT TIMING
# The top with all six partitions by their netlists and parasitics, against each level
# alone, at SS and FF in both modes. Two sessions at a time, two threads each.
flat-timing: PNR_THREADS = 2
flat-timing:
	@mkdir -p $(OWN_CHECKS_DIR)/flat_timing
	$(PYTHON) scripts/timing_checks.py flat --tool "$(PNR)" --build $(BUILD) --platform $(ASAP7_DIR) \
	  --core-period-ps $(CORE_PERIOD_PS) --jobs 2 --out $(OWN_CHECKS_DIR)/flat_timing \
	  | tee $(OWN_CHECKS_DIR)/flat_timing.txt; exit $${PIPESTATUS[0]}

# SCAN SHIFT
# Every chain of the partition alone, then the nine chains of the top through all six
# partitions, from X with the kit's cell models.
scan-shift:
	@mkdir -p $(OWN_CHECKS_DIR)/scan_shift
	$(PYTHON) scripts/gate_sim.py scan --build $(BUILD) --out $(OWN_CHECKS_DIR)/scan_shift \
	  | tee $(OWN_CHECKS_DIR)/scan_shift.txt; exit $${PIPESTATUS[0]}

# FOUR-STATE RESET
# Each level from all-X, then again after a random scan shift, with both resets held
# for three cycles of their clocks.
reset-four-state:
	@mkdir -p $(OWN_CHECKS_DIR)/reset_four_state
	$(PYTHON) scripts/gate_sim.py reset --build $(BUILD) --out $(OWN_CHECKS_DIR)/reset_four_state \
	  --core-period-ps $(CORE_PERIOD_PS) \
	  | tee $(OWN_CHECKS_DIR)/reset_four_state.txt; exit $${PIPESTATUS[0]}

# SLVT SHARE
# Cells of each level's final netlist, which leaves out fill and taps.
slvt-share:
	@mkdir -p $(OWN_CHECKS_DIR)
	@( status=0; \
	for level in $(OWN_CHECK_LEVELS); do \
	  netlist=$(BUILD)/$$level/final.v; \
	  if [ ! -s $$netlist ]; then echo "FAIL slvt-share: $$netlist is missing"; status=1; continue; fi; \
	  $(PYTHON) scripts/vt_share.py $$netlist || { echo "FAIL slvt-share: $$level is over the SLVT share"; status=1; }; \
	done; \
	exit $$status ) 2>&1 | tee $(OWN_CHECKS_DIR)/slvt_share.txt; \
	exit $${PIPESTATUS[0]}

# PORT REGISTER SKEW
# Clock arrival at the registers behind the functional ports of each level, against the
# mean of all the level's registers, at SS and FF.
port-skew: PNR_THREADS = 2
port-skew:
	@mkdir -p $(OWN_CHECKS_DIR)/port_skew
	$(PYTHON) scripts/timing_checks.py skew --tool "$(PNR)" --build $(BUILD) --platform $(ASAP7_DIR) \
	  --core-period-ps $(CORE_PERIOD_PS) --jobs 2 --out $(OWN_CHECKS_DIR)/port_skew \
	  | tee $(OWN_CHECKS_DIR)/port_skew.txt; exit $${PIPESTATUS[0]}
