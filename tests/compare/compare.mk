# the first RTL on which every bench run passed, with the later repairs of the specification's faults applied
# (the ingress keep fault and the extension 6 group sizes), so that it judges today's RTL cycle for cycle
FIRST_RTL_COMMIT := 5df4c45
FIRST_RTL_REPAIRS := tests/compare/first_repairs.patch
COMPARE_DIR := build/compare
COMPARE_RTL ?= rtl
COMPARE_TESTS ?= $(BENCH_TESTS)

.PHONY: compare-first

compare-first:
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)/first
	git archive $(FIRST_RTL_COMMIT) rtl | tar -x -C $(COMPARE_DIR)/first
	patch -d $(COMPARE_DIR)/first -p1 --batch --forward --no-backup-if-mismatch < $(FIRST_RTL_REPAIRS)
	tests/compare/compare_rtl.sh $(COMPARE_DIR)/first/rtl $(COMPARE_RTL) $(COMPARE_DIR) $(COMPARE_TESTS)
