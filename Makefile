# Helvite-DPD

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/route.mk
include flow/signoff.mk
include flow/handoff.mk

help:
	@echo "tests:  make test | bench | cases"
	@echo "flow:   make synth | floorplan | pdn | scan | global_place | place | report"
	@echo "checks: make early | flowcheck | flowcheck-negative | ci-flow"
	@echo "handoff: make handoff | handoff-negative | handoff-doc"

# Function checks: lock, design, bench, coverage and mutants
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# Regenerate the testbench cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Everything that CI runs
test: bench ci-flow

.PHONY: help bench cases test
