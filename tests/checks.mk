CHECKS_DIR := build/checks
XCHECK_RTL ?= rtl
XCHECK_LEAVE_OUT ?=

# the specification's SLVT limit, in percent of standard cells
SLVT_LIMIT ?= 28

ODB ?=
NETLIST ?=

# the netlist under test: NETLIST, else one written from ODB, else from the placed database
CHECKS_ODB = $(or $(ODB),$(PLACED_ODB))
CHECKS_NETLIST = $(or $(NETLIST),$(CHECKS_DIR)/$@/netlist.v)

define checks_write_netlist
	mkdir -p $(CHECKS_DIR)/$@
	$(if $(NETLIST),,rm -f $(CHECKS_NETLIST) && CHECKS_ODB=$(CHECKS_ODB) CHECKS_NETLIST=$(CHECKS_NETLIST) \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(CHECKS_DIR)/$@/write_netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/$@/write_netlist.log; exit 1; })
endef

.PHONY: xcheck scan-sim slvt-check

xcheck:
	tests/xcheck/xcheck.sh $(XCHECK_RTL) $(CHECKS_DIR)/xcheck "$(XCHECK_LEAVE_OUT)"

scan-sim:
	$(checks_write_netlist)
	tests/scan/scan_sim.sh $(CHECKS_NETLIST) $(CHECKS_DIR)/$@/run

slvt-check:
	$(checks_write_netlist)
	python3 tests/slvt/slvt_share.py $(CHECKS_NETLIST) $(SLVT_LIMIT)

# The specification's clock gate rules and idle table on the RTL, with a probe beside the rules in every gate cell,
# which the sign-off bench may not hold since it reaches inside the design. Given NETLIST or ODB, the idle run is
# repeated on that netlist, because the sign-off gate simulation writes cells as logic and binds nothing into them,
# and every gate cell of the netlist must be watched.
GATE_RTL ?= rtl
GATE_RULES ?= tests/assertions/smc_gate_rules.sv
# the bench that gate-check compiles; revision B's checks name its patched copy
GATE_TB ?= tb/smc_tb.sv
GATE_NETLIST_TESTS ?= idle

.PHONY: gate-check

gate-check:
	GATE_TB=$(GATE_TB) tests/gates/gate_check.sh $(GATE_RTL) $(GATE_RULES) $(CHECKS_DIR)/gate-check $(BENCH_TESTS)
	$(if $(or $(NETLIST),$(ODB)),$(checks_write_netlist))
	$(if $(or $(NETLIST),$(ODB)),FLOW_HOME=$(FLOW_HOME) GATE_TB=$(GATE_TB) tests/gates/gate_netlist.sh $(CHECKS_NETLIST) $(GATE_RULES) \
	  $(CHECKS_DIR)/$@/netlist-run $(GATE_NETLIST_TESTS))

# the clock network's power by kind of cell, from the activity of both idle-power runs
.PHONY: clock-breakdown

clock-breakdown:
	for run in idle workload; do \
	  test -f $(POWER_DIR)/$$run.vcd || { echo "clock-breakdown: no activity $(POWER_DIR)/$$run.vcd"; exit 1; }; \
	  env SMC_PLATFORM=$(FLOW_HOME)/platforms/asap7 SMC_LIBS="$(POWER_LIBS)" SMC_ODB=$(POWER_ODB) SMC_SPEF=$(POWER_SPEF) \
	    SMC_SDC=sdc/smc_func.sdc SMC_SCOPE=$(POWER_SCOPE) SMC_ACTIVITY=$(POWER_DIR)/$$run.vcd \
	    openroad -threads 4 -no_init -exit tests/power/clock_breakdown.tcl > $(POWER_DIR)/$$run.breakdown.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/$$run.breakdown.log; exit 1; }; \
	  grep -q '^breakdown:' $(POWER_DIR)/$$run.breakdown.log || { echo "clock-breakdown: no breakdown for $$run"; exit 1; }; \
	  echo "$$run:"; grep '^breakdown:' $(POWER_DIR)/$$run.breakdown.log; \
	done
