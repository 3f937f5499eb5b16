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
GATE_NETLIST_TESTS ?= idle

.PHONY: gate-check

gate-check:
	tests/gates/gate_check.sh $(GATE_RTL) $(GATE_RULES) $(CHECKS_DIR)/gate-check $(BENCH_TESTS)
	$(if $(or $(NETLIST),$(ODB)),$(checks_write_netlist))
	$(if $(or $(NETLIST),$(ODB)),FLOW_HOME=$(FLOW_HOME) tests/gates/gate_netlist.sh $(CHECKS_NETLIST) $(GATE_RULES) \
	  $(CHECKS_DIR)/$@/netlist-run $(GATE_NETLIST_TESTS))
