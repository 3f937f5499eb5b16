ECO_DIR ?= build/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BENCH_TESTS ?= $(CASES_KEPT) $(CASES_LATE)

.PHONY: eco-src eco-bench

# revision B is the frozen rtl/ and tb/ with the patches of eco/ applied to a copy
eco-src:
	@test -f eco/rtl.patch || { echo "eco-src: eco/rtl.patch is missing, so revision B has no RTL to run" >&2; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl tb $(ECO_SRC)/
	$(if $(filter first,$(SMC_TREE)),cp rtl/first/smc_tree_pkg.sv $(ECO_SRC)/rtl/smc_tree_pkg.sv)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done

# the file list is read once the copy exists, so the bench runs in a make of its own
eco-bench: eco-src
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench BENCH_TB=$(ECO_SRC)/tb/smc_tb.sv \
	  BENCH_RTL="$$(echo $$(ls $(ECO_SRC)/rtl/*.sv | grep '_pkg\.sv$$') $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '_pkg\.sv$$'))" \
	  BENCH_MODELS="$(ECO_SRC)/rtl/sim/fakeregfile_128x64.sv $(ECO_SRC)/rtl/sim/ICGx1_ASAP7_75t_R.sv" \
	  BENCH_CASES=tests/cases BENCH_TESTS="$(ECO_BENCH_TESTS)"
