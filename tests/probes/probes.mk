# The keep-class run: stimulus from tests/probes/keep_class.py, expected results from the reference model, and the
# testbench on the RTL
PROBES_DIR ?= build/probes

.PHONY: keep-class

keep-class:
	rm -rf $(PROBES_DIR)
	mkdir -p $(PROBES_DIR)
	$(PYTHON) tests/probes/keep_class.py $(PROBES_DIR)
	$(PYTHON) model/smc_model.py $(PROBES_DIR)/keep_class.stim
	$(MAKE) --no-print-directory bench BENCH_DIR=$(PROBES_DIR)/bench BENCH_CASES=$(PROBES_DIR) BENCH_TESTS=keep_class
