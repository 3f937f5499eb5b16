PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/smc.toml

.PHONY: all ci ci-function ci-flow check-design mutants early signoff lock model-test

all: ci

include tests/cases/cases.mk
include tb/bench.mk
include flow/flow.mk
-include flow/backend.mk
include tests/compare/compare.mk
include tests/checks.mk
include tests/power/power.mk

lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) model/test_model.py

check-design:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# the function checks and the flow run side by side: about 25 minutes on 15 cores
ci: lock model-test cases-check
	$(MAKE) -j2 --output-sync=target ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

ci-flow: flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j 4

early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

signoff:
	$(SIGNOFF) run $(CONFIG)
