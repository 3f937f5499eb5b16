POWER_DIR := build/power
POWER_THREADS ?= 8

# the specification's idle limit, in percent of the workload's standard-cell power
POWER_LIMIT_PCT ?= 15
POWER_MIN_ANNOTATED_PCT ?= 90

# the routed database and its extraction once the back end has written them, else the clock tree's
POWER_ODB ?= $(firstword $(wildcard $(CURDIR)/build/backend/6_final.odb $(CURDIR)/build/backend/4_cts.odb) $(PLACED_ODB))
POWER_SPEF ?= $(if $(filter %/6_final.odb,$(POWER_ODB)),$(basename $(POWER_ODB)).spef)
POWER_LIBS = $(call backend_orfs_value,TC_NLDM_LIB_FILES) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

POWER_IDLE_ACTIVITY ?= $(POWER_DIR)/idle.vcd
POWER_WORKLOAD_ACTIVITY ?= $(POWER_DIR)/workload.vcd
POWER_SCOPE ?= smc_power_tb/bench/dut
POWER_BIN := $(POWER_DIR)/obj/Vsmc_power_tb

.PHONY: idle-power

# one OpenROAD session a run, so that no activity of one run is left on a pin that the other's misses
define power_run
	@case "$(POWER_LIBS)" in *_TT_nldm_*) ;; *) echo "idle-power: no typical-corner Liberty found"; exit 1;; esac
	mkdir -p $(POWER_DIR)/reports
	rm -f $(POWER_DIR)/reports/$(1).figures
	env SMC_PLATFORM=$(FLOW_HOME)/platforms/asap7 SMC_LIBS="$(POWER_LIBS)" SMC_ODB=$(POWER_ODB) SMC_SPEF=$(POWER_SPEF) \
	  SMC_SDC=sdc/smc_func.sdc SMC_SCOPE=$(POWER_SCOPE) SMC_RUN=$(1) SMC_ACTIVITY=$(2) \
	  SMC_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) SMC_REPORTS=$(POWER_DIR)/reports \
	  openroad -threads 4 -no_init -exit tests/power/run_power.tcl > $(POWER_DIR)/$(1)_power.log 2>&1; \
	  status=$$?; grep '^idle-power' $(POWER_DIR)/$(1)_power.log; \
	  [ $$status -eq 0 ] || { tail -5 $(POWER_DIR)/$(1)_power.log; exit 1; }
endef

$(POWER_DIR)/reports/idle.figures: $(POWER_IDLE_ACTIVITY) tests/power/run_power.tcl FORCE
	$(call power_run,idle,$<)

$(POWER_DIR)/reports/workload.figures: $(POWER_WORKLOAD_ACTIVITY) tests/power/run_power.tcl FORCE
	$(call power_run,workload,$<)

idle-power: $(POWER_DIR)/reports/idle.figures $(POWER_DIR)/reports/workload.figures
	@idle=$$(sed -n 's/^cells_mw //p' $(POWER_DIR)/reports/idle.figures); \
	  workload=$$(sed -n 's/^cells_mw //p' $(POWER_DIR)/reports/workload.figures); \
	  [ -n "$$idle" ] && [ -n "$$workload" ] || { echo "idle-power: FAIL, a run gave no figure"; exit 1; }; \
	  { grep '^\(database\|parasitics\) ' $(POWER_DIR)/reports/idle.figures; \
	    echo "idle_mw $$idle"; echo "workload_mw $$workload"; } > $(POWER_DIR)/reports/figures.txt; \
	  awk -v idle=$$idle -v workload=$$workload -v limit=$(POWER_LIMIT_PCT) 'BEGIN { \
	    if (workload <= 0) { print "idle-power: FAIL, workload power is not positive"; exit 1 } \
	    ratio = 100 * idle / workload; verdict = ratio <= limit ? "pass" : "FAIL"; \
	    printf "idle-power: idle %.3f mW over workload %.3f mW is %.2f%%, limit %s%%: %s\n", idle, workload, ratio, limit, verdict; \
	    printf "ratio_pct %.2f\nlimit_pct %s\nverdict %s\n", ratio, limit, verdict >> "$(POWER_DIR)/reports/figures.txt"; \
	    exit verdict != "pass" }'

# the netlist follows the database by name and date, without asking make to rebuild the database
$(POWER_DIR)/database.txt: FORCE
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_ODB) || { echo "idle-power: no database $(POWER_ODB)"; exit 1; }
	@stat -c '%n %Y %s' $(POWER_ODB) | cmp -s - $@ || stat -c '%n %Y %s' $(POWER_ODB) > $@

$(POWER_DIR)/netlist.v: $(POWER_DIR)/database.txt tests/scan/write_netlist.tcl
	rm -f $@
	CHECKS_ODB=$(POWER_ODB) CHECKS_NETLIST=$@ openroad -no_init -exit tests/scan/write_netlist.tcl \
	  > $(POWER_DIR)/write_netlist.log 2>&1 || { tail -5 $(POWER_DIR)/write_netlist.log; exit 1; }
	test -s $@

$(POWER_DIR)/cells.v: tests/scan/cell_models.py
	@mkdir -p $(POWER_DIR)
	python3 tests/scan/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# gate level, zero delay apart from the models' flop outputs
$(POWER_BIN): tests/power/trace.vlt $(POWER_DIR)/cells.v rtl/sim/fakeregfile_128x64.sv $(POWER_DIR)/netlist.v tb/smc_tb.sv \
    tests/power/power_tb.sv
	rm -rf $(POWER_DIR)/obj
	verilator --binary --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-SPECIFYIGN -Wno-PINMISSING \
	  --timescale 1ns/1ps --top-module smc_power_tb -j $(POWER_THREADS) -Mdir $(POWER_DIR)/obj $^ \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -40 $(POWER_DIR)/build.log; exit 1; }

# The models' flops switch 10 ps after the clock, so the bench's check that outputs change only at their clock
# edge fails by design here. Every other check must hold.
$(POWER_DIR)/%.vcd: $(POWER_BIN) tests/cases/%.stim tests/cases/%.exp tests/power/pin_activity.tcl
	rm -f $@ $@.partial $(POWER_DIR)/$*.nets.vcd
	$(POWER_BIN) +cases=tests/cases +test=$* +period_ns=1.25 +errors=1000000 +dump=$(POWER_DIR)/$*.nets.vcd \
	  $$(sed -n 's/^# power_window /+window_cycle=/p' tests/cases/$*.stim) \
	  > $(POWER_DIR)/$*.log 2>&1 || { tail -20 $(POWER_DIR)/$*.log; exit 1; }
	@grep -q '^SUMMARY $*:' $(POWER_DIR)/$*.log || { echo "idle-power: run $* did not finish"; exit 1; }
	@unexpected=$$(grep '^BENCH FAIL' $(POWER_DIR)/$*.log | grep -v 'changed .* ns after the \(core\|MAC\) edge$$' \
	  | grep -v '^BENCH FAIL $*: [0-9]* errors$$'); \
	  [ -z "$$unexpected" ] || { echo "$$unexpected" | head -20; echo "idle-power: run $* failed on the netlist"; exit 1; }
	@grep '^SUMMARY' $(POWER_DIR)/$*.log
	env SMC_ODB=$(POWER_ODB) SMC_SCOPE=$(POWER_SCOPE) SMC_VCD_IN=$(POWER_DIR)/$*.nets.vcd SMC_VCD_OUT=$@.partial \
	  openroad -no_init -exit tests/power/pin_activity.tcl > $(POWER_DIR)/$*.pins.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/$*.pins.log; exit 1; }
	@grep '^pin activity' $(POWER_DIR)/$*.pins.log
	rm $(POWER_DIR)/$*.nets.vcd
	mv $@.partial $@
