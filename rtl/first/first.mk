# release 1.0's tree's RTL: rtl/ with this folder's package in place of the default one
FIRST_RTL := build/rtl-first
FIRST_RTL_SOURCES := $(wildcard rtl/*.sv)
FIRST_RTL_COPIES := $(patsubst rtl/%,$(FIRST_RTL)/%,$(FIRST_RTL_SOURCES) $(wildcard rtl/sim/*.sv))
FIRST_BENCH_RTL := $(patsubst rtl/%,$(FIRST_RTL)/%,$(filter %_pkg.sv,$(FIRST_RTL_SOURCES)) \
  $(filter-out %_pkg.sv,$(FIRST_RTL_SOURCES)))

.PHONY: first-rtl

first-rtl: $(FIRST_RTL_COPIES)
	@rm -f $(filter-out $(FIRST_RTL_COPIES),$(wildcard $(FIRST_RTL)/*.sv $(FIRST_RTL)/sim/*.sv))

$(FIRST_RTL)/smc_tree_pkg.sv: rtl/first/smc_tree_pkg.sv
	@mkdir -p $(@D)
	cp $< $@

$(FIRST_RTL)/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	cp $< $@
