PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/smc.toml

.PHONY: all ci check-design bench-signoff mutants coverage early signoff lock model-test

all: ci

include tests/cases/cases.mk
include tb/bench.mk
include flow/flow.mk
include tests/compare/compare.mk
include tests/checks.mk

lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) model/test_model.py

check-design:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

ci: lock model-test cases-check mutants flow-ci early floorplan-check

early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

signoff:
	$(SIGNOFF) run $(CONFIG)
