# release 1.2 (the default) in build/handoff, release 1.1 (SMC_SCAN=location) and 1.0 (SMC_TREE=first) beside it
HANDOFF_ROOT ?= $(CURDIR)/build/handoff$(if $(filter first,$(SMC_TREE)),-first,$(if $(filter location,$(SMC_SCAN)),-location))
HANDOFF_REVISION ?= base
HANDOFF_THREADS := 4

# final database, layout and extraction of each revision; revision B changes no constraint
HANDOFF_BASE_DIR ?= $(BACKEND_DIR)
HANDOFF_BASE_ODB ?= $(HANDOFF_BASE_DIR)/6_final.odb
HANDOFF_BASE_GDS ?= $(HANDOFF_BASE_DIR)/6_final.gds
HANDOFF_BASE_SPEF ?= $(HANDOFF_BASE_DIR)/6_final.spef
HANDOFF_BASE_SDC ?= $(CURDIR)/sdc
# as flow/eco.mk names ECO_DIR, which is read after this file while the rules below need the folder
HANDOFF_ECO_DIR ?= $(CURDIR)/build/eco$(if $(filter first,$(SMC_TREE)),-first)$(if $(filter tree,$(SMC_SCAN)),-scan)
HANDOFF_ECO_ODB ?= $(HANDOFF_ECO_DIR)/6_final.odb
HANDOFF_ECO_GDS ?= $(HANDOFF_ECO_DIR)/6_final.gds
HANDOFF_ECO_SPEF ?= $(HANDOFF_ECO_DIR)/6_final.spef
HANDOFF_ECO_SDC ?= $(CURDIR)/sdc

handoff_key = $(if $(filter eco,$(HANDOFF_REVISION)),ECO,BASE)
HANDOFF_ODB = $(HANDOFF_$(handoff_key)_ODB)
HANDOFF_GDS = $(HANDOFF_$(handoff_key)_GDS)
HANDOFF_SPEF = $(HANDOFF_$(handoff_key)_SPEF)
HANDOFF_SDC = $(HANDOFF_$(handoff_key)_SDC)
HANDOFF_DIR = $(HANDOFF_ROOT)/$(HANDOFF_REVISION)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

ifneq ($(filter-out base eco,$(HANDOFF_REVISION)),)
$(error HANDOFF_REVISION is base or eco)
endif

# the SRAM has one typical Liberty, which every corner takes
HANDOFF_SRAM_LIB := $(BACKEND_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_LIBS_ss = $(BACKEND_SLOW_LIBS)
HANDOFF_LIBS_tt = $(call backend_orfs_value,TC_NLDM_LIB_FILES) $(HANDOFF_SRAM_LIB)
HANDOFF_LIBS_ff = $(BACKEND_FAST_LIBS)
HANDOFF_CORNERS := ss tt ff

HANDOFF_VIEWS = smc.gds smc.lef smc.v smc_pg.v $(HANDOFF_CORNERS:%=smc_%.lib) smc.spef smc_func.sdc smc_shift.sdc \
  clock_latency.txt scan_chains.txt

HANDOFF_ENV = SMC_PLATFORM=$(BACKEND_PLATFORM) SMC_THREADS=$(HANDOFF_THREADS) SMC_HANDOFF_DIR=$(HANDOFF_DIR) \
  SMC_INPUT_ODB=$(HANDOFF_ODB)

# one timed step: name, command
define handoff_step
	mkdir -p $(HANDOFF_LOGS)
	start=$$(date +%s); $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(1).log; exit 1; }; \
	  echo "$(HANDOFF_REVISION) $(1): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_LOGS)/$(1).time
endef

# one openroad session: script, settings of its own
handoff_openroad = env $(HANDOFF_ENV) $(2) openroad -threads $(HANDOFF_THREADS) -no_init -exit $(CURDIR)/flow/$(1)

.PHONY: handoff handoff-revision

# revision B once its final database exists
handoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-revision HANDOFF_REVISION=base
	if [ -f $(HANDOFF_ECO_ODB) ]; then \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-revision HANDOFF_REVISION=eco; \
	else \
	  echo "handoff: no revision B database at $(HANDOFF_ECO_ODB), its views are not built"; \
	fi

handoff-revision: $(HANDOFF_DIR)/SHA256SUMS
	@cat $(HANDOFF_LOGS)/*.time
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/%) $(HANDOFF_LOGS)/check_views.txt \
    $(HANDOFF_LOGS)/check_gds.txt $(HANDOFF_LOGS)/netlist_func.txt $(HANDOFF_LOGS)/netlist_shift.txt \
    $(HANDOFF_LOGS)/power_netlist.txt
	cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
	  [ -s $$view ] || { echo "handoff: $$view is empty"; exit 1; }; \
	done; sha256sum $(HANDOFF_VIEWS) > SHA256SUMS

# copies
$(HANDOFF_DIR)/smc.gds: $(HANDOFF_GDS)
	$(call handoff_step,copy_gds,cp $< $@.partial)
	mv $@.partial $@

# the kit's extraction rules have one corner, so one extraction serves all three
$(HANDOFF_DIR)/smc.spef: $(HANDOFF_ODB)
	test -s $(HANDOFF_SPEF) || { echo "handoff: no extraction at $(HANDOFF_SPEF)"; exit 1; }
	$(call handoff_step,copy_spef,cp $(HANDOFF_SPEF) $@.partial)
	mv $@.partial $@

$(HANDOFF_DIR)/smc_%.sdc: $(HANDOFF_SDC)/smc_%.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# abstract and netlists
$(HANDOFF_DIR)/smc.lef $(HANDOFF_DIR)/smc.v $(HANDOFF_DIR)/smc_pg.v &: $(HANDOFF_ODB) flow/handoff.tcl
	$(call handoff_step,views,$(call handoff_openroad,handoff.tcl,SMC_HANDOFF_STEP=views))

# the model's constraints leave the board's driving cell out: write_timing_model would count it into every arc
$(HANDOFF_LOGS)/smc_model.sdc: $(HANDOFF_SDC)/smc_func.sdc
	mkdir -p $(HANDOFF_LOGS)
	grep -q '^set_driving_cell' $< || { echo "handoff: no set_driving_cell line in $<"; exit 1; }
	! grep -q '^set_driving_cell.*\\$$' $< || { echo "handoff: set_driving_cell runs over a line in $<"; exit 1; }
	sed '/^set_driving_cell/d' $< > $@.partial
	! grep -q set_driving_cell $@.partial
	mv $@.partial $@

# timing models, one corner a session, and each clock's insertion delay
$(HANDOFF_DIR)/smc_%.lib: $(HANDOFF_ODB) $(HANDOFF_LOGS)/smc_model.sdc flow/handoff.tcl
	@[ -n "$(filter $*,$(HANDOFF_CORNERS))" ] || { echo "handoff: no corner $*"; exit 1; }
	@case "$(HANDOFF_LIBS_$*)" in *_$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*)))_nldm_*) ;; \
	  *) echo "handoff: no $* Liberty found"; exit 1;; esac
	test -s $(HANDOFF_SPEF) || { echo "handoff: no extraction at $(HANDOFF_SPEF)"; exit 1; }
	$(call handoff_step,model_$*,$(call handoff_openroad,handoff.tcl,SMC_HANDOFF_STEP=model SMC_CORNER=$* \
	  SMC_LIBS="$(HANDOFF_LIBS_$*)" SMC_MODEL_SDC=$(HANDOFF_LOGS)/smc_model.sdc SMC_SPEF=$(HANDOFF_SPEF) \
	  SMC_CLOCK_REPORT=$(HANDOFF_LOGS)/clock_$*))

$(HANDOFF_DIR)/clock_latency.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/smc_%.lib)
	{ printf "%-9s %-7s %9s %14s %9s\n" clock corner earliest "register mean" latest; \
	  cat $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/clock_%.txt); \
	  printf "\nps at the rising edge of the sinks, extracted wires, no derate, ideal clock ports\n\n"; \
	  cat $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/clock_%.log); } > $@.partial
	mv $@.partial $@

# read back: the abstract and the models against the database, the netlist with the extraction
$(HANDOFF_LOGS)/check_views.txt: $(HANDOFF_DIR)/smc.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/smc_%.lib) flow/check_handoff.tcl
	$(call handoff_step,check_views,$(call handoff_openroad,check_handoff.tcl,SMC_HANDOFF_STEP=views))
	grep '^handoff:' $(HANDOFF_LOGS)/check_views.log | tee $@

HANDOFF_LEFS = SMC_TECH_LEF=$(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  SMC_CELL_LEFS="$(call backend_orfs_value,SC_LEF) $(call backend_orfs_value,ADDITIONAL_LEFS)"

$(HANDOFF_LOGS)/netlist_%.txt: $(HANDOFF_DIR)/smc.v $(HANDOFF_DIR)/smc.spef $(HANDOFF_DIR)/smc_%.sdc flow/check_handoff.tcl
	$(call handoff_step,netlist_$*,$(call handoff_openroad,check_handoff.tcl,SMC_HANDOFF_STEP=netlist SMC_MODE=$* SMC_CORNER=ss \
	  SMC_LIBS="$(HANDOFF_LIBS_ss)" $(HANDOFF_LEFS)))
	grep '^handoff:' $(HANDOFF_LOGS)/netlist_$*.log | tee $@

$(HANDOFF_LOGS)/power_netlist.txt: $(HANDOFF_DIR)/smc_pg.v flow/check_handoff.tcl
	$(call handoff_step,power_netlist,$(call handoff_openroad,check_handoff.tcl,SMC_HANDOFF_STEP=power $(HANDOFF_LEFS)))
	grep '^handoff:' $(HANDOFF_LOGS)/power_netlist.log | tee $@

# chains traced in the netlist; chain 0 holds the mac_clk flops by the stitch order
$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_DIR)/smc.v tests/scan/trace_chains.py
	$(call handoff_step,scan_chains,$(PYTHON) tests/scan/trace_chains.py $< $(HANDOFF_LOGS)/chains.txt)
	awk 'BEGIN { printf "%-6s %-12s %-12s %-9s %6s  %s\n", "chain", "input", "output", "clock", "flops", "inverted" } \
	  { printf "%-6d %-12s %-12s %-9s %6d  %s\n", NR - 1, "scan_in[" NR - 1 "]", "scan_out[" NR - 1 "]", \
	  NR == 1 ? "mac_clk" : "core_clk", $$1, $$2 ? "yes" : "no" }' $(HANDOFF_LOGS)/chains.txt > $@.partial
	[ $$(wc -l < $@.partial) -eq 17 ]
	mv $@.partial $@

$(HANDOFF_LOGS)/check_gds.txt: $(HANDOFF_DIR)/smc.gds $(HANDOFF_DIR)/smc.lef flow/check_gds.py
	$(call handoff_step,check_gds,$(PYTHON_EXE) flow/check_gds.py $< $(HANDOFF_DIR)/smc.lef)
	tail -1 $(HANDOFF_LOGS)/check_gds.log | tee $@
