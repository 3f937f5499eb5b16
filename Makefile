PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/smc.toml

.PHONY: all ci ci-function ci-flow check-design mutants early signoff lock model-test

all: ci

include tests/cases/cases.mk
include rtl/first/first.mk
include tb/bench.mk
include flow/flow.mk
-include flow/backend.mk
include flow/handoff.mk
include flow/scan_hold.mk
include flow/eco.mk
include eco/eco.mk
include tests/compare/compare.mk
include tests/probes/probes.mk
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
ci: lock model-test cases-check keep-class
	$(MAKE) -j2 --output-sync=target ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

ci-flow: flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j 4

early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

# every result from a clean checkout: the flow to GDS and revision B's ECO on it, then the sign-off command on
# both revisions side by side and the project's own checks, each run to its end; the status is a failure if any
# of them failed
OWN_CHECKS := floorplan-check tree-report xcheck scan-sim slvt-check idle-power gate-check
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
# release 1.0's tree (SMC_TREE=first) is named to the sign-off command by its design files and folders
SIGNOFF_BASE_VARS = $(if $(filter first,$(SMC_TREE)),-D design_file=design-first.json \
  -D synth=build/flow/smc-first/synth/synth.v -D backend=build/backend-first) \
  $(if $(filter location,$(SMC_SCAN)),$(if $(filter first,$(SMC_TREE)),,-D backend=build/backend))
SIGNOFF_ECO_VARS = $(if $(filter first,$(SMC_TREE)),-D design_file=design-eco-first.json -D eco=build/eco-first \
  -D base=build/backend-first)

# revision A's own checks take the database of the chosen tree and scan order; idle-power's default is build/backend
BASE_CHECK_ARGS = ODB=$(BACKEND_DIR)/6_final.odb POWER_ODB=$(BACKEND_DIR)/6_final.odb

# revision B's own checks take its database, extraction and patched RTL; the floorplan is the base's
ECO_OWN_CHECKS := tree-report xcheck scan-sim slvt-check idle-power gate-check
ECO_CHECK_ARGS = ODB=$(abspath $(ECO_WORK)/6_final.odb) TREE_ODB=$(ECO_WORK)/6_final.odb \
  TREE_SPEF=$(ECO_WORK)/6_final.spef TREE_REPORTS=$(ECO_REPORTS) TREE_LOGS=$(ECO_LOGS) CHECKS_DIR=build/checks-eco \
  POWER_DIR=build/power-eco POWER_ODB=$(ECO_WORK)/6_final.odb XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_LEAVE_OUT=smc_issue_checks.sv GATE_RTL=$(ECO_SRC)/rtl GATE_TB=$(ECO_SRC)/tb/smc_tb.sv \
  BENCH_TESTS="$(ECO_BENCH_TESTS)"

signoff: backend
	mkdir -p build/signoff
	rm -f build/signoff/own_checks.txt
	status=0; eco=0; \
	  if $(MAKE) --no-print-directory eco > build/signoff/eco.log 2>&1; then eco=1; else status=1; \
	    echo "revision B: make eco failed, so revision B is not signed off"; tail -20 build/signoff/eco.log; fi; \
	  $(SIGNOFF) run $(CONFIG) $(SIGNOFF_BASE_VARS) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/run.log 2>&1 & base_run=$$!; \
	  if [ $$eco = 1 ]; then \
	    $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ECO_VARS) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/run-eco.log 2>&1 & eco_run=$$!; \
	    wait $$eco_run || status=1; \
	  fi; \
	  wait $$base_run || status=1; \
	  tail -40 build/signoff/run.log; [ $$eco = 0 ] || tail -40 build/signoff/run-eco.log; \
	  for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(BASE_CHECK_ARGS) > build/signoff/$$check.log 2>&1; \
	    then result=pass; else result=FAIL; status=1; fi; \
	    echo "$$check $$result" | tee -a build/signoff/own_checks.txt; \
	  done; \
	  for check in $(ECO_OWN_CHECKS); do \
	    if [ $$eco = 0 ]; then result="not run, no revision B database"; \
	    elif $(MAKE) --no-print-directory $$check $(ECO_CHECK_ARGS) > build/signoff/eco-$$check.log 2>&1; \
	    then result=pass; else result=FAIL; status=1; fi; \
	    echo "revision B $$check $$result" | tee -a build/signoff/own_checks.txt; \
	  done; \
	  exit $$status
