# the region tree (plan, Clocks) by default, or release 1.0's tree (SMC_TREE=first), each in a folder of its own
SMC_TREE ?= region
# chains in the clock tree's order with a designed scan enable tree (tree; plan, Scan; release 1.2, the default), or
# release 1.1's chains by location (location), each in a folder of its own; release 1.0's tree keeps its chains by
# location
SMC_SCAN ?= $(if $(filter first,$(SMC_TREE)),location,tree)
ifneq ($(filter-out location tree,$(SMC_SCAN)),)
$(error SMC_SCAN is location or tree)
endif
BACKEND_DIR := $(CURDIR)/build/backend$(if $(filter first,$(SMC_TREE)),-first)$(if $(filter tree,$(SMC_SCAN)),-scan)
BACKEND_LOGS := $(BACKEND_DIR)/logs
BACKEND_REPORTS := $(BACKEND_DIR)/reports
BACKEND_THREADS := 8
BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7

# library lists as the flow's configuration resolves them
backend_orfs_value = $(shell env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk SMC_ROOT=$(CURDIR) WORK_HOME=$(BACKEND_DIR)/orfs FLOW_VARIANT=base \
  print-$(1) | sed -n 's/^$(1): //p')
BACKEND_SLOW_LIBS = $(call backend_orfs_value,WC_NLDM_LIB_FILES) $(BACKEND_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
BACKEND_FAST_LIBS = $(call backend_orfs_value,BC_NLDM_LIB_FILES) $(BACKEND_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

BACKEND_ENV = SMC_ROOT=$(CURDIR) SMC_PLATFORM=$(BACKEND_PLATFORM) SMC_THREADS=$(BACKEND_THREADS) \
  SMC_SDC=$(CURDIR)/sdc/smc_func.sdc SMC_DONT_USE="$(FLOW_DONT_USE)" SMC_REPORTS=$(BACKEND_REPORTS) \
  SMC_SLOW_LIBS="$(BACKEND_SLOW_LIBS)" SMC_FAST_LIBS="$(BACKEND_FAST_LIBS)"

# one openroad session: script, log name, settings of its own
define backend_openroad
	mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	start=$$(date +%s); env $(BACKEND_ENV) $(3) openroad -threads $(BACKEND_THREADS) -no_init -exit \
	  $(CURDIR)/flow/$(1) > $(BACKEND_LOGS)/$(2).log 2>&1 || { tail -30 $(BACKEND_LOGS)/$(2).log; exit 1; }; \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(BACKEND_LOGS)/$(2).time
endef

.PHONY: backend cts global-route route route-repair final gds tree-report

backend: cts global-route route route-repair final gds tree-report power-sources layout-picture

cts: $(BACKEND_DIR)/4_cts.odb

# a region tree's leaf is closed at this load or reach
CLOCK_LEAF_LOAD_FF ?= 24
CLOCK_LEAF_REACH_UM ?= 20

# SMC_SCAN=tree: the scan enable tree's load (fF) and reach (um) per level, leaves first, and the hold margin of
# scan inputs (ps) at the clock tree and global route stages (plan, Scan)
SCAN_ENABLE_LEVELS ?= {36 15} {40 40} {60 60} {80 90}
# repeaters from the port to the tree's top buffer, one for each this many um
SCAN_ENABLE_REPEAT_UM ?= 50
SCAN_HOLD_MARGIN_PS ?= 10
# a step between leaves whose capture clock is later than its launch by no more than this needs no hold cell
SCAN_CROSSING_FREE_PS ?= 5
SCAN_ENV = SMC_SCAN=$(SMC_SCAN) SMC_ENABLE_LEVELS="$(SCAN_ENABLE_LEVELS)" SMC_ENABLE_REPEAT_UM=$(SCAN_ENABLE_REPEAT_UM) SMC_SCAN_HOLD_MARGIN=$(SCAN_HOLD_MARGIN_PS) \
  SMC_CROSSING_FREE_PS=$(SCAN_CROSSING_FREE_PS) \
  SMC_SCAN_CHAINS=$(call backend_orfs_value,SMC_SCAN_CHAINS) SMC_CHAIN_LENGTH=$(call backend_orfs_value,SMC_CHAIN_LENGTH)

$(BACKEND_DIR)/4_cts.odb: $(PLACED_ODB) flow/clock.tcl flow/clock_first.tcl sdc/smc_func.sdc \
    $(if $(filter tree,$(SMC_SCAN)),flow/scan_enable.tcl flow/scan_restitch.tcl)
	$(call backend_openroad,clock.tcl,4_cts,SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ SMC_CLOCK_SINK_REACH_UM=60 \
	  SMC_TREE=$(SMC_TREE) SMC_LEAF_LOAD_FF=$(CLOCK_LEAF_LOAD_FF) SMC_LEAF_REACH_UM=$(CLOCK_LEAF_REACH_UM) $(SCAN_ENV))

global-route: $(BACKEND_DIR)/5_1_grt.odb

# double width and spacing on the region tree's trunk
CLOCK_TRUNK_NDR ?= 0

# detailed routing waits for a global route within this much of setup closure
ROUTE_WNS_FLOOR_PS ?= -50

$(BACKEND_DIR)/5_1_grt.odb: $(BACKEND_DIR)/4_cts.odb flow/route.tcl
	$(call backend_openroad,route.tcl,5_1_grt,SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ SMC_ROUTE_STEP=global SMC_TREE=$(SMC_TREE) SMC_TRUNK_NDR=$(CLOCK_TRUNK_NDR) $(SCAN_ENV) \
	  SMC_ROUTE_WNS_FLOOR_PS=$(ROUTE_WNS_FLOOR_PS) SMC_FILL_CELLS="$(call backend_orfs_value,FILL_CELLS)")

route: $(BACKEND_DIR)/5_route.odb

$(BACKEND_DIR)/5_route.odb: $(BACKEND_DIR)/5_1_grt.odb
	$(call backend_openroad,route.tcl,5_2_route,SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ SMC_ROUTE_STEP=detail)

# SMC_SCAN=tree: pins above this slew after the repair get their driver one size up (plan, Scan): the plan's
# 288 ps, 10% below Liberty's 320 ps, less 8 ps for the router's change of the resized cells' nets
SLEW_TARGET_PS ?= 280
# the register skew that the route repair balances the region tree to by extracted wires, late derate, slow corner;
# the tree report judges 80 ps midway between early and late (plan, Clock and power). A goal of 80 here gave 79.8 ps
# in the repair and 81.4 ps in route 9's tree report after the reroute (runs/route_9.rst)
SKEW_GOAL_PS ?= 72

# slew, capacitance and hold by the extracted wires, with an incremental route of what the repair changed
route-repair: $(BACKEND_DIR)/5_3_repair.odb

# A start that stops on a pin without an access point (exit 3) lists the pin's net, and the next start takes it
# up with the changed nets, in at most three starts (flow/repair_route.tcl).
$(BACKEND_DIR)/5_3_repair.odb: $(BACKEND_DIR)/5_route.odb flow/repair_route.tcl
	$(call backend_openroad,repair_route.tcl,5_3_extract,SMC_INPUT_ODB=$< SMC_REPAIR_STEP=extract \
	  SMC_SPEF=$(BACKEND_DIR)/5_route.spef SMC_RCX_RULES=$(BACKEND_PLATFORM)/rcx_patterns.rules)
	rm -f $(BACKEND_REPORTS)/access_nets.txt
	for start in 1 2 3; do \
	  mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS); \
	  begin=$$(date +%s); status=0; env $(BACKEND_ENV) SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ SMC_REPAIR_STEP=repair \
	    SMC_CLOCK_SINK_REACH_UM=60 SMC_REROUTE_MARGIN_UM=1 SMC_SPEF=$(BACKEND_DIR)/5_route.spef \
	    SMC_FILL_CELLS="$(call backend_orfs_value,FILL_CELLS)" SMC_ACCESS_NETS=$(BACKEND_REPORTS)/access_nets.txt \
	    SMC_SLEW_TARGET_PS=$(if $(filter tree,$(SMC_SCAN)),$(SLEW_TARGET_PS)) SMC_SKEW_GOAL_PS=$(if $(filter region,$(SMC_TREE)),$(SKEW_GOAL_PS)) \
	    openroad -threads $(BACKEND_THREADS) -no_init -exit $(CURDIR)/flow/repair_route.tcl \
	    > $(BACKEND_LOGS)/5_3_repair_$$start.log 2>&1 || status=$$?; \
	  echo "5_3_repair start $$start: $$(( $$(date +%s) - begin )) s, exit $$status" | tee -a $(BACKEND_LOGS)/5_3_repair.time; \
	  [ $$status -eq 0 ] && { cp $(BACKEND_LOGS)/5_3_repair_$$start.log $(BACKEND_LOGS)/5_3_repair.log; break; }; \
	  [ $$status -eq 3 ] && [ $$start -lt 3 ] || { tail -30 $(BACKEND_LOGS)/5_3_repair_$$start.log; exit 1; }; \
	done

final: $(BACKEND_DIR)/6_final.odb

$(BACKEND_DIR)/6_final.odb: $(BACKEND_DIR)/5_3_repair.odb flow/final.tcl
	$(call backend_openroad,final.tcl,6_final,SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ SMC_FINAL_STEP=database \
	  SMC_RCX_RULES=$(BACKEND_PLATFORM)/rcx_patterns.rules)
	for corner in slow fast; do \
	  libs="$(BACKEND_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(BACKEND_FAST_LIBS)"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) backend-model BACKEND_CORNER=$$corner \
	    BACKEND_CORNER_LIBS="$$libs" || exit 1; \
	done

# timing model of one corner, in a session of its own
.PHONY: backend-model
backend-model:
	$(call backend_openroad,final.tcl,6_model_$(BACKEND_CORNER),SMC_INPUT_ODB=$(BACKEND_DIR)/6_final.odb \
	  SMC_FINAL_STEP=model SMC_CORNER=$(BACKEND_CORNER) SMC_LIBS="$(BACKEND_CORNER_LIBS)" \
	  SMC_SPEF=$(BACKEND_DIR)/6_final.spef SMC_MODEL=$(BACKEND_DIR)/smc_$(BACKEND_CORNER).lib)

gds: $(BACKEND_DIR)/6_final.gds

# the LEF paths of the layer map count from the DEF's folder
$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
	  --output $(BACKEND_DIR)/klayout.lyt --reference-dir $(BACKEND_DIR) \
	  --lef-files $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef $(call backend_orfs_value,SC_LEF) \
	  $(call backend_orfs_value,ADDITIONAL_LEFS)
	start=$$(date +%s); GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=smc -rd in_def=$(BACKEND_DIR)/6_final.def \
	  -rd in_files="$(call backend_orfs_value,GDS_FILES)" -rd seal_file= -rd out_file=$(BACKEND_DIR)/6_final.partial.gds \
	  -rd tech_file=$(BACKEND_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BACKEND_LOGS)/6_gds.log 2>&1 || { tail -20 $(BACKEND_LOGS)/6_gds.log; exit 1; }; \
	  echo "6_gds: $$(( $$(date +%s) - start )) s" | tee $(BACKEND_LOGS)/6_gds.time
	mv $(BACKEND_DIR)/6_final.partial.gds $@

# skew and insertion of every core_clk sink at each corner, from the routed database and its extraction
TREE_SKEW_LIMIT_PS ?= 80
TREE_INSERTION_LIMIT_PS ?= 350
TREE_ODB ?= $(BACKEND_DIR)/6_final.odb
TREE_SPEF ?= $(BACKEND_DIR)/6_final.spef
TREE_REPORTS ?= $(BACKEND_REPORTS)
TREE_LOGS ?= $(BACKEND_LOGS)
# placement: a database without wires (TREE_SPEF empty) is judged by the placement estimate
TREE_ESTIMATE ?=

tree-report: $(BACKEND_DIR)/6_final.odb
	for corner in slow fast; do \
	  libs="$(BACKEND_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(BACKEND_FAST_LIBS)"; \
	  env $(BACKEND_ENV) SMC_CORNER=$$corner SMC_LIBS="$$libs" SMC_ODB=$(TREE_ODB) SMC_SPEF=$(TREE_SPEF) SMC_ESTIMATE=$(TREE_ESTIMATE) SMC_SCAN_ORDER=$(SMC_SCAN) \
	    SMC_SKEW_LIMIT_PS=$(TREE_SKEW_LIMIT_PS) SMC_INSERTION_LIMIT_PS=$(TREE_INSERTION_LIMIT_PS) \
	    SMC_REPORT=$(TREE_REPORTS)/tree_$$corner.txt \
	    openroad -threads $(BACKEND_THREADS) -no_init -exit $(CURDIR)/flow/tree_report.tcl \
	    > $(TREE_LOGS)/tree_$$corner.log 2>&1; status=$$?; \
	  cat $(TREE_REPORTS)/tree_$$corner.txt 2>/dev/null; tail -1 $(TREE_LOGS)/tree_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# layout picture for the README, and a small copy under runs/
.PHONY: layout-picture power-sources

layout-picture: $(BACKEND_DIR)/6_final.gds
	klayout -zz -rd gds=$< -rd lefs="$(call backend_orfs_value,ADDITIONAL_LEFS)" -rd def_file=$(BACKEND_DIR)/6_final.def \
	  -rd picture=$(BACKEND_DIR)/layout.png -rd width=2400 -r flow/layout_picture.py
	klayout -zz -rd gds=$< -rd lefs="$(call backend_orfs_value,ADDITIONAL_LEFS)" -rd def_file=$(BACKEND_DIR)/6_final.def \
	  -rd picture=runs/layout.png -rd width=640 -r flow/layout_picture.py

# bump feeds of the final layout for sign-off's drop analysis
power-sources: signoff/smc.power.toml

signoff/smc.power.toml: $(BACKEND_DIR)/6_final.odb signoff/power_sources.py
	$(PYTHON) signoff/power_sources.py $(patsubst $(CURDIR)/%,%,$(BACKEND_DIR))/6_final.def $@
