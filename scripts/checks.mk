# PROJECT'S OWN SIGN-OFF CHECKS
# Each target reads the routed build of both levels of one revision, fails on a miss, and fails
# when it cannot run. REVISION=base reads build/LEVEL at the base clock and writes to
# build/own_checks/<check>/. REVISION=eco and REVISION=grade read build/LEVEL_REVISION at the
# revision's clock, write to build/signoff/own_checks-REVISION/<check>/ and add the count of the
# instances that the revision's rounds and those before them touched since the base.
# REVISION=compact reads the derivative's folders at 833.3 ps.
REVISION ?= base
OWN_CHECKS := flat-timing scan-shift reset-four-state slvt-share port-skew
OWN_CHECK_LEVELS := fec_partition karpathos_fec

ifeq ($(REVISION),base)
OWN_CHECKS_DIR := $(BUILD)/own_checks
CHECK_DIR_fec_partition = $(BUILD)/fec_partition
CHECK_DIR_karpathos_fec = $(BUILD)/karpathos_fec
CHECK_PERIOD_PS = $(CORE_PERIOD_PS)
else ifneq ($(filter eco grade,$(REVISION)),)
OWN_CHECKS_DIR := $(BUILD)/signoff/own_checks-$(REVISION)
CHECK_DIR_fec_partition = $(call revision_dir,$(REVISION),fec_partition)
CHECK_DIR_karpathos_fec = $(call revision_dir,$(REVISION),karpathos_fec)
CHECK_PERIOD_PS = $(REVISION_PERIOD_$(REVISION))
OWN_CHECKS += eco-count
else ifeq ($(REVISION),compact)
OWN_CHECKS_DIR := $(BUILD)/signoff/own_checks-compact
CHECK_DIR_fec_partition = $(BUILD)/fec_partition_compact
CHECK_DIR_karpathos_fec = $(BUILD)/karpathos_fec_compact
CHECK_PERIOD_PS = $(COMPACT_PERIOD_PS)
else
$(error REVISION is base, eco, grade or compact, not $(REVISION))
endif
CHECK_FOLDERS = --partition-dir $(CHECK_DIR_fec_partition) --top-dir $(CHECK_DIR_karpathos_fec)

.PHONY: own-checks $(OWN_CHECKS) eco-count

# Every check runs, so that one miss does not hide the others.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check ($(REVISION))"; \
	  $(MAKE) --no-print-directory $$check REVISION=$(REVISION) || status=1; \
	done; \
	exit $$status

# FLAT TIMING
# The top with all six partitions by their netlists and parasitics, against each level
# alone, at SS and FF in both modes. Two sessions at a time, two threads each.
flat-timing: PNR_THREADS = 2
flat-timing:
	@mkdir -p $(OWN_CHECKS_DIR)/flat_timing
	$(PYTHON) scripts/timing_checks.py flat --tool "$(PNR)" --build $(BUILD) $(CHECK_FOLDERS) --platform $(ASAP7_DIR) \
	  --core-period-ps $(CHECK_PERIOD_PS) --jobs 2 --out $(OWN_CHECKS_DIR)/flat_timing \
	  | tee $(OWN_CHECKS_DIR)/flat_timing.txt; exit $${PIPESTATUS[0]}

# SCAN SHIFT
# Every chain of the partition alone, then the nine chains of the top through all six
# partitions, from X with the kit's cell models.
scan-shift:
	@mkdir -p $(OWN_CHECKS_DIR)/scan_shift
	$(PYTHON) scripts/gate_sim.py scan --build $(BUILD) $(CHECK_FOLDERS) --out $(OWN_CHECKS_DIR)/scan_shift \
	  | tee $(OWN_CHECKS_DIR)/scan_shift.txt; exit $${PIPESTATUS[0]}

# FOUR-STATE RESET
# Each level from all-X, then again after a random scan shift, with both resets held
# for three cycles of their clocks.
reset-four-state:
	@mkdir -p $(OWN_CHECKS_DIR)/reset_four_state
	$(PYTHON) scripts/gate_sim.py reset --build $(BUILD) $(CHECK_FOLDERS) --out $(OWN_CHECKS_DIR)/reset_four_state \
	  --core-period-ps $(CHECK_PERIOD_PS) \
	  | tee $(OWN_CHECKS_DIR)/reset_four_state.txt; exit $${PIPESTATUS[0]}

# SLVT SHARE
# Cells of each level's final netlist, which leaves out fill and taps.
slvt-share:
	@mkdir -p $(OWN_CHECKS_DIR)
	@( status=0; \
	for netlist in $(foreach level,$(OWN_CHECK_LEVELS),$(CHECK_DIR_$(level))/final.v); do \
	  if [ ! -s $$netlist ]; then echo "FAIL slvt-share: $$netlist is missing"; status=1; continue; fi; \
	  $(PYTHON) scripts/vt_share.py $$netlist || { echo "FAIL slvt-share: $$netlist is over the SLVT share"; status=1; }; \
	done; \
	exit $$status ) 2>&1 | tee $(OWN_CHECKS_DIR)/slvt_share.txt; \
	exit $${PIPESTATUS[0]}

# PORT REGISTER SKEW
# Clock arrival at the registers behind the functional ports of each level, against the
# mean of all the level's registers, at SS and FF.
port-skew: PNR_THREADS = 2
port-skew:
	@mkdir -p $(OWN_CHECKS_DIR)/port_skew
	$(PYTHON) scripts/timing_checks.py skew --tool "$(PNR)" --build $(BUILD) $(CHECK_FOLDERS) --platform $(ASAP7_DIR) \
	  --core-period-ps $(CHECK_PERIOD_PS) --jobs 2 --out $(OWN_CHECKS_DIR)/port_skew \
	  | tee $(OWN_CHECKS_DIR)/port_skew.txt; exit $${PIPESTATUS[0]}

# ECO DISTURBANCE
# Instances that the rounds of each level touched since the base, at most 3% of the base's placed cells.
# It reads the layouts as built, like the other checks, and builds nothing.
eco-count:
	@mkdir -p $(OWN_CHECKS_DIR)
	@( status=0; \
	$(foreach level,$(OWN_CHECK_LEVELS),echo "== $(level)"; \
	  $(PYTHON) scripts/eco_count.py --limit-percent $(ECO_TOUCH_LIMIT_PERCENT) $(call eco_count_layouts,$(level),$(REVISION)) || status=1; ) \
	exit $$status ) 2>&1 | tee $(OWN_CHECKS_DIR)/eco_count.txt; \
	exit $${PIPESTATUS[0]}

# RELEASED LAYOUTS
# Every revision's routed layout of both levels, bit for bit as released. runs/layouts.sha256 is
# written by layout-hashes-list from a release build in a clean clone, and only then.
# The compact derivative's layouts are built by the variant's make (make compact).
RELEASED_LAYOUTS := $(foreach level,$(OWN_CHECK_LEVELS),$(foreach revision,base eco grade compact,\
  build/$(level)$(if $(filter base,$(revision)),,_$(revision))/final.def))
RELEASED_BUILDS := $(addprefix $(CURDIR)/,$(filter-out %_compact/final.def,$(RELEASED_LAYOUTS))) compact

.PHONY: layout-hashes layout-hashes-list layout-hashes-test
layout-hashes: $(RELEASED_BUILDS)
	$(PYTHON) scripts/layout_hashes.py runs/layouts.sha256

layout-hashes-list: $(RELEASED_BUILDS)
	@{ echo "# SHA-256 of each revision's final.def as released, written by make layout-hashes-list"; \
	  echo "# from the release build of commit $$(git rev-parse --short HEAD) in a clean clone"; \
	  sha256sum $(RELEASED_LAYOUTS); } > runs/layouts.sha256
	@cat runs/layouts.sha256

# The comparison must fail on a changed, a missing and an unreadable entry.
layout-hashes-test:
	@$(PYTHON) scripts/layout_hashes.py tests/cases/layout_hashes/same.sha256 --root tests/cases/layout_hashes
	@for list in changed missing unreadable; do \
	  if $(PYTHON) scripts/layout_hashes.py tests/cases/layout_hashes/$$list.sha256 --root tests/cases/layout_hashes; then \
	    echo "FAIL layout-hashes-test: the comparison passed the $$list list"; exit 1; fi; \
	done
	@echo "PASS layout-hashes-test"
