# CI
# Steps run side by side within CI_THREADS cores. Each entry of CI_PLAN is STEP/THREADS/NEEDS,
# with the threads that its make call is pinned to and the steps that build the files it reads.
# A step starts once those have finished, so no two make calls build the same file.
CI_THREADS := 14
CI_SYNTH_THREADS := 4
CI_PNR_THREADS := 4
CI_EQCHECK_THREADS := 4
CI_SIGNOFF_JOBS := 4
CI_EARLY_JOBS := 2
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants
CI_PINS = SYNTH_THREADS=$(CI_SYNTH_THREADS) PNR_THREADS=$(CI_PNR_THREADS) \
  EQCHECK_THREADS=$(CI_EQCHECK_THREADS) SIGNOFF_JOBS=$(CI_EARLY_JOBS)

# The unit benches build the core with four compile jobs. The ECO revision and the grade are built
# from the routed base and their layouts compared with the released ones. The compact derivative is
# built through detailed routing at both levels from the synthesized netlists.
# The layout comparison waits for the derivative's steps too, because it reads both derivative
# builds and would otherwise run their stages in the same folders at the same time.
CI_PLAN = \
  signoff-ci-fec_partition/$(CI_SIGNOFF_JOBS) \
  signoff-ci-karpathos_fec/$(CI_SIGNOFF_JOBS) \
  synth/$(CI_SYNTH_THREADS) \
  partition-route/$(CI_PNR_THREADS)/synth \
  top-route/$(CI_PNR_THREADS)/partition-route \
  early-fec_partition/$(CI_EARLY_JOBS)/partition-route \
  flow-gate-fec_partition/1/partition-route \
  equivalence-fec_partition/$(CI_EQCHECK_THREADS)/partition-route \
  check-routed/1/top-route \
  flow-gate-karpathos_fec/1/top-route \
  early-karpathos_fec/$(CI_EARLY_JOBS)/top-route \
  equivalence-karpathos_fec/$(CI_EQCHECK_THREADS)/top-route \
  eco/$(CI_PNR_THREADS)/top-route \
  grade/$(CI_PNR_THREADS)/eco \
  layout-hashes/1/grade+compact-karpathos_fec \
  equivalence-grade-fec_partition/$(CI_EQCHECK_THREADS)/grade \
  equivalence-grade-karpathos_fec/$(CI_EQCHECK_THREADS)/grade \
  compact-fec_partition/$(CI_PNR_THREADS)/synth \
  compact-karpathos_fec/$(CI_PNR_THREADS)/compact-fec_partition \
  early-compact-fec_partition/$(CI_EARLY_JOBS)/compact-fec_partition \
  equivalence-compact-fec_partition/$(CI_EQCHECK_THREADS)/compact-fec_partition \
  early-compact-karpathos_fec/$(CI_EARLY_JOBS)/compact-karpathos_fec \
  equivalence-compact-karpathos_fec/$(CI_EQCHECK_THREADS)/compact-karpathos_fec \
  compact-check-floorplan/1/compact-karpathos_fec \
  compact-check-floorplan-test/1/top-route \
  eco-count-test/1 \
  layout-hashes-test/1 \
  model-test/1 \
  unit/4

# Every step runs, so that one failure does not hide the others, and the run ends with a count.
ci:
	@$(PYTHON) scripts/ci_steps.py --threads $(CI_THREADS) --logs build/ci \
	  --make "make -j1 --no-print-directory $(CI_PINS)" $(CI_PLAN)

signoff-ci: $(addprefix signoff-ci-,$(LEVELS))

$(addprefix signoff-ci-,$(LEVELS)): signoff-ci-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS) --out build/signoff/$*.ci
