FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(CURDIR)/build/flow
# the region tree (plan, Clocks) by default; SMC_TREE=first builds release 1.0's tree from rtl/first/'s package
SMC_TREE ?= region
ifneq ($(filter-out region first,$(SMC_TREE)),)
$(error SMC_TREE is region or first)
endif
FLOW_RTL := $(sort $(wildcard $(CURDIR)/rtl/*.sv))
ifeq ($(SMC_TREE),first)
FLOW_RTL := $(filter-out $(CURDIR)/rtl/smc_tree_pkg.sv,$(FLOW_RTL)) $(CURDIR)/rtl/first/smc_tree_pkg.sv
endif
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_THREADS := 8

# one build folder for each LANES setting; the RTL default goes in smc
FLOW_LANES ?=
FLOW_WORK := $(FLOW_BUILD)/smc$(if $(FLOW_LANES),-lanes$(FLOW_LANES))$(if $(filter first,$(SMC_TREE)),-first)
FLOW_NETLIST := $(FLOW_WORK)/synth/synth.v
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/smc/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/smc/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/smc/base

FLOW_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) SMC_ROOT=$(CURDIR) SMC_NETLIST=$(FLOW_NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

.PHONY: synth floorplan place flow-timing flow-check floorplan-check flow-ci

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_RTL) flow/synth.tcl
	mkdir -p $(FLOW_WORK)/synth
	cd $(FLOW_WORK)/synth && TMPDIR=/tmp SMC_RTL="$(FLOW_RTL)" SMC_LANES="$(FLOW_LANES)" \
	  SMC_NETLIST=$@.partial SMC_REPORTS=$(FLOW_WORK)/synth SMC_DONT_USE="$(FLOW_DONT_USE)" SMC_PERIOD_PS=1250 \
	  yosys -c $(CURDIR)/flow/synth.tcl > $(FLOW_WORK)/synth/yosys.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/synth/yosys.log; exit 1; }
	mv $@.partial $@
	grep -E " cells$$|Chip area" $(FLOW_WORK)/synth/synth_stat.txt | tail -2

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) sdc/smc_func.sdc flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
    flow/macros.tcl flow/pdn.tcl
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp sdc/smc_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth do-2_1_floorplan
	SMC_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb openroad -no_init -exit $(CURDIR)/flow/scan_swap.tcl \
	  > $(FLOW_LOGS)/2_1_scan_swap.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_1_scan_swap.log; exit 1; }
	grep FLW-0911 $(FLOW_LOGS)/2_1_scan_swap.log
	$(FLOW_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/pins.tcl flow/scan_stitch.tcl flow/issue_area.tcl \
    flow/issue_release.tcl
	$(FLOW_ORFS) do-place

flow-timing: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_WORK) && SMC_ROOT=$(CURDIR) SMC_ODB=$< SMC_REPORT=$(FLOW_REPORTS)/placed_timing.txt \
	  openroad -threads $(FLOW_THREADS) -no_init -exit $(CURDIR)/flow/report_timing.tcl \
	  > $(FLOW_LOGS)/placed_timing.log 2>&1 || { tail -20 $(FLOW_LOGS)/placed_timing.log; exit 1; }
	cat $(FLOW_REPORTS)/placed_timing.txt

flow-check: $(FLOW_RESULTS)/3_place.odb
	for mode in func shift; do \
	  cd $(FLOW_WORK) && SMC_ODB=$< SMC_MODE=$$mode SMC_SDC=$(CURDIR)/sdc/smc_$$mode.sdc \
	    openroad -threads $(FLOW_THREADS) -no_init -exit $(CURDIR)/flow/check_flow.tcl \
	    > $(FLOW_LOGS)/check_flow_$$mode.log 2>&1 || { tail -30 $(FLOW_LOGS)/check_flow_$$mode.log; exit 1; }; \
	  if grep -E "^Warning: There (is|are) .*(missing|unclocked|unconstrained)|no valid objects|\] .* '.*' not found\.$$" $(FLOW_LOGS)/check_flow_$$mode.log; then \
	    echo "flow-check: $$mode constraints match nothing or leave logic unconstrained"; exit 1; \
	  fi; \
	  grep FLW-0951 $(FLOW_LOGS)/check_flow_$$mode.log; \
	done

floorplan-check: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_WORK) && SMC_ROOT=$(CURDIR) SMC_ODB=$< SMC_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
	  SMC_FROZEN_AREA=$(call backend_orfs_value,SMC_FROZEN_AREA) \
	  openroad -no_init -exit $(CURDIR)/flow/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(check|netlist now)" $(FLOW_LOGS)/check_floorplan.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(FLOW_LOGS)/check_floorplan.log; exit 1; fi

flow-ci: flow-check floorplan-check
