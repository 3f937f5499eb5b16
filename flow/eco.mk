# revision B of each tree's and each scan order's base in a folder of its own, with its own sign-off configuration
ECO_DIR ?= build/eco$(if $(filter first,$(SMC_TREE)),-first)$(if $(filter tree,$(SMC_SCAN)),-scan)
ECO_CONFIG ?= signoff/smc-eco$(if $(filter tree,$(SMC_SCAN)),-scan).toml
ECO_SRC ?= $(ECO_DIR)/src
ECO_BASE_DIR ?= $(BACKEND_DIR)
ECO_BASE_NETLIST ?= $(FLOW_NETLIST)
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_THREADS ?= $(BACKEND_THREADS)
ECO_WORK = $(abspath $(ECO_DIR))
ECO_LOGS = $(ECO_WORK)/logs
ECO_REPORTS = $(ECO_WORK)/reports
ECO_NETLIST = $(ECO_WORK)/synth/synth.v
# Revision B mapped by ABC's area script, from which the cone step copies the change's gates, and the step that maps
# those gates again for area and proves them equal (flow/eco_resynth.py). On route 9 the delay-mapped netlist gave
# 320 gates, the area-mapped one 284, and the second mapping 213 (runs/eco_9.rst).
ECO_AREA_NETLIST = $(ECO_WORK)/area/synth.v

# the specification's bounds: chains of 600 flops at most, and at most 300 cells added, resized or moved
ECO_CHAIN_LIMIT ?= 600
ECO_CELL_LIMIT ?= 300

define eco_openroad
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	start=$$(date +%s); env $(BACKEND_ENV) SMC_THREADS=$(ECO_THREADS) SMC_REPORTS=$(ECO_REPORTS) $(3) \
	  openroad -threads $(ECO_THREADS) -no_init -exit $(CURDIR)/flow/$(1) > $(ECO_LOGS)/$(2).log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/$(2).log; exit 1; }; \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/$(2).time
endef

.PHONY: eco eco-synth eco-count eco-frozen eco-frozen-update

eco: $(ECO_WORK)/6_final.gds $(ECO_WORK)/smc_slow.lib $(ECO_WORK)/smc_fast.lib eco-count eco-frozen

eco-synth: $(ECO_NETLIST)

# revision B's sources are the frozen rtl/ and tb/ with the patches of eco/ applied to a copy; its RTL is
# synthesized as the base's is
$(ECO_NETLIST): $(FLOW_RTL) $(ECO_PATCHES) flow/synth.tcl
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_WORK)/synth $(ECO_LOGS)
	cp -R rtl tb $(ECO_SRC)/
	$(if $(filter first,$(SMC_TREE)),cp rtl/first/smc_tree_pkg.sv $(ECO_SRC)/rtl/smc_tree_pkg.sv)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_WORK)/synth && TMPDIR=/tmp SMC_RTL="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	  SMC_LANES="$(FLOW_LANES)" SMC_NETLIST=$@.partial SMC_REPORTS=$(ECO_WORK)/synth SMC_DONT_USE="$(FLOW_DONT_USE)" \
	  SMC_PERIOD_PS=1250 yosys -c $(CURDIR)/flow/synth.tcl > $(ECO_WORK)/synth/yosys.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/synth/yosys.log; exit 1; }
	mv $@.partial $@
	grep -E " cells$$|Chip area" $(ECO_WORK)/synth/synth_stat.txt | tail -2

# The base's RTL with revision B's patch points kept by name, synthesized alone, shows which net of the
# database holds each point's old function.
ECO_NAMING_NETLIST = $(ECO_WORK)/naming/synth.v

$(ECO_NAMING_NETLIST): $(FLOW_RTL) eco/keep.patch flow/synth.tcl
	rm -rf $(ECO_WORK)/naming
	mkdir -p $(ECO_WORK)/naming/src
	cp -R rtl $(ECO_WORK)/naming/src/
	$(if $(filter first,$(SMC_TREE)),cp rtl/first/smc_tree_pkg.sv $(ECO_WORK)/naming/src/rtl/smc_tree_pkg.sv)
	patch -d $(ECO_WORK)/naming/src -p1 --batch --forward --no-backup-if-mismatch < eco/keep.patch
	cd $(ECO_WORK)/naming && TMPDIR=/tmp SMC_RTL="$$(ls $(ECO_WORK)/naming/src/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	  SMC_LANES="$(FLOW_LANES)" SMC_NETLIST=$@.partial SMC_REPORTS=$(ECO_WORK)/naming SMC_DONT_USE="$(FLOW_DONT_USE)" \
	  SMC_PERIOD_PS=1250 yosys -c $(CURDIR)/flow/synth.tcl > $(ECO_WORK)/naming/yosys.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/naming/yosys.log; exit 1; }
	mv $@.partial $@

# revision B's sources synthesized by flow/synth.tcl with ABC's area script in place of its speed script
$(ECO_AREA_NETLIST): $(ECO_NETLIST) flow/synth.tcl
	rm -rf $(ECO_WORK)/area
	mkdir -p $(ECO_WORK)/area
	sed 's|scripts/abc_speed.script|scripts/abc_area.script|' flow/synth.tcl > $(ECO_WORK)/area/synth_area.tcl
	grep -q 'scripts/abc_area.script' $(ECO_WORK)/area/synth_area.tcl || { echo "eco: no ABC speed script to replace in flow/synth.tcl"; exit 1; }
	cd $(ECO_WORK)/area && TMPDIR=/tmp SMC_RTL="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	  SMC_LANES="$(FLOW_LANES)" SMC_NETLIST=$@.partial SMC_REPORTS=$(ECO_WORK)/area SMC_DONT_USE="$(FLOW_DONT_USE)" \
	  SMC_PERIOD_PS=1250 yosys -c $(ECO_WORK)/area/synth_area.tcl > $(ECO_WORK)/area/yosys.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/area/yosys.log; exit 1; }
	mv $@.partial $@
	grep -E " cells$$|Chip area" $(ECO_WORK)/area/synth_stat.txt | tail -2

# registers, clock gates, SRAM inputs and ports whose logic changed, and the cells that bring it in, mapped again
# for area and proved equal
$(ECO_WORK)/edits.txt: $(ECO_AREA_NETLIST) $(ECO_NAMING_NETLIST) $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_NETLIST) \
    flow/eco_cones.py flow/eco_resynth.py
	mkdir -p $(ECO_WORK)/cones $(ECO_WORK)/resynth $(ECO_LOGS) $(ECO_REPORTS)
	start=$$(date +%s); $(PYTHON) flow/eco_cones.py --database-netlist $(ECO_BASE_DIR)/6_final.v \
	  --base-synth $(ECO_BASE_NETLIST) --naming-synth $(ECO_NAMING_NETLIST) --new-synth $(ECO_AREA_NETLIST) \
	  --liberty $(BACKEND_SLOW_LIBS) \
	  --skip-ports 'scan_out*' --work $(ECO_WORK)/cones --edits $@.cones --report $(ECO_REPORTS)/cones.txt \
	  > $(ECO_LOGS)/cones.log 2>&1 || { cat $(ECO_LOGS)/cones.log; exit 1; }; \
	  cat $(ECO_LOGS)/cones.log; echo "cones: $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/cones.time
	$(PYTHON) flow/eco_resynth.py --edits $@.cones --out $@.partial --work $(ECO_WORK)/resynth \
	  --liberty $(BACKEND_SLOW_LIBS) --dont-use $(FLOW_DONT_USE) > $(ECO_LOGS)/resynth.log 2>&1 \
	  || { cat $(ECO_LOGS)/resynth.log; exit 1; }
	cat $(ECO_LOGS)/resynth.log
	mv $@.partial $@

# the base's final stage writes its extraction and DEF beside its database
$(ECO_BASE_DIR)/6_final.spef $(ECO_BASE_DIR)/6_final.def: $(ECO_BASE_DIR)/6_final.odb
	test -s $@

# edits, a first hold repair on the base's extraction, legalization of the new cells alone and an incremental route
$(ECO_WORK)/5_1_edit.odb: $(ECO_WORK)/edits.txt $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.spef flow/eco_apply.tcl
	$(call eco_openroad,eco_apply.tcl,5_1_edit,SMC_ECO_STEP=edit SMC_INPUT_ODB=$(ECO_BASE_DIR)/6_final.odb \
	  SMC_OUTPUT_ODB=$@ SMC_EDITS=$< SMC_CHAIN_LIMIT=$(ECO_CHAIN_LIMIT) SMC_BASE_SPEF=$(ECO_BASE_DIR)/6_final.spef \
	  SMC_FILL_CELLS="$(call backend_orfs_value,FILL_CELLS)")

# slew, setup on the change's own cells, and hold by the extracted wires, with the same holding of unchanged cells
$(ECO_WORK)/5_2_repair.odb: $(ECO_WORK)/5_1_edit.odb $(ECO_BASE_DIR)/6_final.def flow/eco_apply.tcl flow/repair_route.tcl
	$(call eco_openroad,repair_route.tcl,5_2_extract,SMC_INPUT_ODB=$< SMC_REPAIR_STEP=extract \
	  SMC_SPEF=$(ECO_WORK)/5_1_edit.spef SMC_RCX_RULES=$(BACKEND_PLATFORM)/rcx_patterns.rules)
	$(call eco_openroad,eco_apply.tcl,5_2_repair,SMC_ECO_STEP=repair SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ \
	  SMC_SPEF=$(ECO_WORK)/5_1_edit.spef SMC_BASE_DEF=$(ECO_BASE_DIR)/6_final.def \
	  SMC_FILL_CELLS="$(call backend_orfs_value,FILL_CELLS)")

# added flops spread over their clock gate's leaf nets, then a last hold round by that result's own extraction
$(ECO_WORK)/5_3_rehang.odb: $(ECO_WORK)/5_2_repair.odb $(ECO_BASE_DIR)/6_final.def flow/eco_hold.tcl flow/eco_apply.tcl
	$(call eco_openroad,eco_hold.tcl,5_3_rehang,SMC_HOLD_STEP=rehang SMC_ECO_SINK_REACH_UM=25 \
	  SMC_ECO_RESTITCH=$(if $(filter tree,$(SMC_SCAN)),1,0) SMC_CHAIN_LIMIT=$(ECO_CHAIN_LIMIT) \
	  SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ \
	  SMC_BASE_DEF=$(ECO_BASE_DIR)/6_final.def SMC_FILL_CELLS="$(call backend_orfs_value,FILL_CELLS)")

# SMC_SCAN=tree: leaf drivers sized up where a register clock pin's slew at TT is above the target, by the
# rehang round's own extraction (flow/eco_clock.tcl), ahead of the last hold round so that it times the new sizes.
# The specification bounds that slew at 60 ps; the flow's extraction read ECO 6's worst pin as sign-off did (62.7 ps).
ECO_CLOCK_SLEW_TARGET_PS ?= 57
ECO_HOLD_INPUT = $(if $(filter tree,$(SMC_SCAN)),5_3_clock,5_3_rehang)
# the last hold round first sizes up drivers whose net has an input pin above this slew, the base route repair's
# target for the plan's 288 ps (flow/eco_hold.tcl)
ECO_SLEW_TARGET_PS ?= $(SLEW_TARGET_PS)

$(ECO_WORK)/5_3_clock.odb: $(ECO_WORK)/5_3_rehang.odb flow/eco_clock.tcl flow/eco_apply.tcl flow/repair_route.tcl
	$(call eco_openroad,repair_route.tcl,5_3_extract,SMC_INPUT_ODB=$< SMC_REPAIR_STEP=extract \
	  SMC_SPEF=$(ECO_WORK)/5_3_rehang.spef SMC_RCX_RULES=$(BACKEND_PLATFORM)/rcx_patterns.rules)
	$(call eco_openroad,eco_clock.tcl,5_3_clock,SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ SMC_TT_LIBS="$(POWER_LIBS)" \
	  SMC_SPEF=$(ECO_WORK)/5_3_rehang.spef SMC_CLOCK_SLEW_TARGET_PS=$(ECO_CLOCK_SLEW_TARGET_PS) \
	  SMC_RCX_RULES=$(BACKEND_PLATFORM)/rcx_patterns.rules SMC_CLOCK_REPORT=$(ECO_REPORTS)/eco_clock.txt \
	  SMC_FILL_CELLS="$(call backend_orfs_value,FILL_CELLS)")

$(ECO_WORK)/5_4_hold.odb: $(ECO_WORK)/$(ECO_HOLD_INPUT).odb flow/eco_hold.tcl flow/eco_apply.tcl flow/repair_route.tcl
	$(call eco_openroad,repair_route.tcl,5_4_extract,SMC_INPUT_ODB=$< SMC_REPAIR_STEP=extract \
	  SMC_SPEF=$(ECO_WORK)/$(ECO_HOLD_INPUT).spef SMC_RCX_RULES=$(BACKEND_PLATFORM)/rcx_patterns.rules)
	$(call eco_openroad,eco_hold.tcl,5_4_hold,SMC_HOLD_STEP=hold SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ \
	  SMC_SPEF=$(ECO_WORK)/$(ECO_HOLD_INPUT).spef SMC_ECO_SLEW_TARGET_PS=$(ECO_SLEW_TARGET_PS) \
	  SMC_FILL_CELLS="$(call backend_orfs_value,FILL_CELLS)")

# database, DEF, netlist, abstract and extraction, as the base writes them
# the last setup round: SLVT flavours on the worst path, no cell moved and no wire changed (flow/eco_setup.tcl); at
# most ECO_SWAP_LIMIT swaps, since a base cell so swapped counts as resized (ECO 9 had 293 cells before it)
ECO_SETUP_MARGIN_PS ?= 3
ECO_HOLD_FLOOR_PS ?= 9
ECO_SWAP_LIMIT ?= 6

$(ECO_WORK)/5_5_setup.odb: $(ECO_WORK)/5_4_hold.odb $(ECO_BASE_DIR)/6_final.def flow/eco_setup.tcl
	$(call eco_openroad,repair_route.tcl,5_5_extract,SMC_INPUT_ODB=$< SMC_REPAIR_STEP=extract \
	  SMC_SPEF=$(ECO_WORK)/5_4_hold.spef SMC_RCX_RULES=$(BACKEND_PLATFORM)/rcx_patterns.rules)
	$(call eco_openroad,eco_setup.tcl,5_5_setup,SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ SMC_SPEF=$(ECO_WORK)/5_4_hold.spef \
	  SMC_BASE_DEF=$(ECO_BASE_DIR)/6_final.def SMC_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
	  SMC_HOLD_FLOOR_PS=$(ECO_HOLD_FLOOR_PS) SMC_SWAP_LIMIT=$(ECO_SWAP_LIMIT))

$(ECO_WORK)/6_final.odb: $(ECO_WORK)/5_5_setup.odb flow/final.tcl
	$(call eco_openroad,final.tcl,6_final,SMC_INPUT_ODB=$< SMC_OUTPUT_ODB=$@ SMC_FINAL_STEP=database \
	  SMC_RCX_RULES=$(BACKEND_PLATFORM)/rcx_patterns.rules)

$(ECO_WORK)/smc_slow.lib: $(ECO_WORK)/6_final.odb
	$(call eco_openroad,final.tcl,6_model_slow,SMC_INPUT_ODB=$< SMC_FINAL_STEP=model SMC_CORNER=slow \
	  SMC_LIBS="$(BACKEND_SLOW_LIBS)" SMC_SPEF=$(ECO_WORK)/6_final.spef SMC_MODEL=$@)

$(ECO_WORK)/smc_fast.lib: $(ECO_WORK)/6_final.odb
	$(call eco_openroad,final.tcl,6_model_fast,SMC_INPUT_ODB=$< SMC_FINAL_STEP=model SMC_CORNER=fast \
	  SMC_LIBS="$(BACKEND_FAST_LIBS)" SMC_SPEF=$(ECO_WORK)/6_final.spef SMC_MODEL=$@)

# streamed as the base is; the layer map's LEF paths count from the DEF's folder
$(ECO_WORK)/6_final.gds: $(ECO_WORK)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_WORK)/klayout.lyt --reference-dir $(ECO_WORK) \
	  --lef-files $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef $(call backend_orfs_value,SC_LEF) \
	  $(call backend_orfs_value,ADDITIONAL_LEFS)
	start=$$(date +%s); GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=smc -rd in_def=$(ECO_WORK)/6_final.def \
	  -rd in_files="$(call backend_orfs_value,GDS_FILES)" -rd seal_file= -rd out_file=$(ECO_WORK)/6_final.partial.gds \
	  -rd tech_file=$(ECO_WORK)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }; \
	  echo "6_gds: $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/6_gds.time
	mv $(ECO_WORK)/6_final.partial.gds $@

# cells added, resized or moved against the base
eco-count: $(ECO_WORK)/6_final.odb
	$(PYTHON) flow/eco_count.py $(ECO_BASE_DIR)/6_final.def $(ECO_WORK)/6_final.def $(ECO_CELL_LIMIT) \
	  $(ECO_REPORTS)/eco_count.txt

# revision B's [frozen] except list names the base cells that the ECO removed, resized or moved, as the cell count
# lists them, and with SMC_SCAN=tree the base flops that the clock slew round moved to a split leaf
ECO_FROZEN_ARGS = $(if $(filter tree,$(SMC_SCAN)),--clock-report $(ECO_REPORTS)/eco_clock.txt)

eco-frozen: eco-count
	$(PYTHON) flow/eco_frozen.py $(ECO_REPORTS)/eco_count.txt $(ECO_CONFIG) $(ECO_FROZEN_ARGS)

eco-frozen-update: eco-count
	$(PYTHON) flow/eco_frozen.py $(ECO_REPORTS)/eco_count.txt $(ECO_CONFIG) $(ECO_FROZEN_ARGS) --write
