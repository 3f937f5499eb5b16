CASES := workload idle interleave window forward restart resets formats config lead random ingress
PYTHON ?= python3

.PHONY: cases cases-check

cases:
	$(PYTHON) tests/cases/gen_cases.py --out tests/cases
	$(PYTHON) model/smc_model.py $(CASES:%=tests/cases/%.stim)

cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) tests/cases/gen_cases.py --out build/cases
	$(PYTHON) model/smc_model.py $(CASES:%=build/cases/%.stim)
	for name in $(CASES); do \
	  diff -u tests/cases/$$name.stim build/cases/$$name.stim || exit 1; \
	  diff -u tests/cases/$$name.exp build/cases/$$name.exp || exit 1; \
	done
