# CI
CI_FLOW_TARGETS ?= partition-route top-route check-routed flow-gate
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants
CI_STEPS = signoff-ci model-test unit synth $(CI_FLOW_TARGETS) early equivalence

# Every step runs, so that one failure does not hide the others, and the run ends with a count.
ci:
	@scripts/ci_steps.sh $(CI_STEPS)

signoff-ci: $(addprefix signoff-ci-,$(LEVELS))

$(addprefix signoff-ci-,$(LEVELS)): signoff-ci-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/$*.ci
