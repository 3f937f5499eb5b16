# the first RTL on which every bench run passed
FIRST_RTL_COMMIT := 5df4c45
COMPARE_DIR := build/compare
COMPARE_RTL ?= rtl
COMPARE_TESTS ?= $(BENCH_TESTS)

.PHONY: compare-first

compare-first:
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)/first
	git archive $(FIRST_RTL_COMMIT) rtl | tar -x -C $(COMPARE_DIR)/first
	tests/compare/compare_rtl.sh $(COMPARE_DIR)/first/rtl $(COMPARE_RTL) $(COMPARE_DIR) $(COMPARE_TESTS)
