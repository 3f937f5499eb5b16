BENCH_DIR ?= build/bench
BENCH_CASES ?= tests/cases
BENCH_TESTS ?= workload idle interleave window forward restart resets formats config lead random ingress
BENCH_PERIOD ?= 1.25
BENCH_THREADS ?= 4

BENCH_RTL_ALL := $(wildcard rtl/*.sv)
BENCH_RTL ?= $(filter %_pkg.sv,$(BENCH_RTL_ALL)) $(filter-out %_pkg.sv,$(BENCH_RTL_ALL))
BENCH_MODELS ?= rtl/sim/fakeregfile_128x64.sv rtl/sim/ICGx1_ASAP7_75t_R.sv
BENCH_TB ?= tb/smc_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/Vsmc_tb

.PHONY: bench bench-build bench-clean FORCE

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module smc_tb -j $(BENCH_THREADS) \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

# a run passes when the last line of its own output is BENCH PASS and no line says BENCH FAIL
$(BENCH_DIR)/%.log: $(BENCH_BIN) $(BENCH_CASES)/%.stim $(BENCH_CASES)/%.exp FORCE
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +cases=$(BENCH_CASES) +test=$* +period_ns=$(BENCH_PERIOD) > $@.run 2>&1; \
	echo "seconds $$(echo "$$(date +%s.%N) - $$start" | bc)" >> $@.run; \
	mv $@.run $@

bench: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_TESTS)))
	@pass=0; total=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  seconds=$$(sed -n 's/^seconds //p' $$log); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if grep -v '^- \|^seconds ' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    pass=$$((pass + 1)); status=pass; \
	  else \
	    status=FAIL; \
	  fi; \
	  printf '%-12s %-5s %6.2f s  %s\n' $$test $$status $$seconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	done; \
	echo "$$pass of $(words $(BENCH_TESTS)) runs pass in $$total s"; \
	test $$pass -eq $(words $(BENCH_TESTS))

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/*.log

FORCE:
