# the region build's RTL: rtl/ with this folder's package in place of the default one
REGION_RTL := build/rtl-region
REGION_RTL_SOURCES := $(wildcard rtl/*.sv)
REGION_RTL_COPIES := $(patsubst rtl/%,$(REGION_RTL)/%,$(REGION_RTL_SOURCES) $(wildcard rtl/sim/*.sv))
REGION_BENCH_RTL := $(patsubst rtl/%,$(REGION_RTL)/%,$(filter %_pkg.sv,$(REGION_RTL_SOURCES)) \
  $(filter-out %_pkg.sv,$(REGION_RTL_SOURCES)))

.PHONY: region-rtl

region-rtl: $(REGION_RTL_COPIES)
	@rm -f $(filter-out $(REGION_RTL_COPIES),$(wildcard $(REGION_RTL)/*.sv $(REGION_RTL)/sim/*.sv))

$(REGION_RTL)/smc_tree_pkg.sv: rtl/region/smc_tree_pkg.sv
	@mkdir -p $(@D)
	cp $< $@

$(REGION_RTL)/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	cp $< $@
