# Hold-repair cells by stage and path kind, scan-input pairs by clock relation, and the scan enable network per
# branch at each corner, on one revision's databases (flow/scan_hold.tcl and flow/scan_hold.py).
SCAN_HOLD_DIR ?= build/scan-hold/base
# stages in flow order, NAME=database; the last is the database under count
SCAN_HOLD_STAGES ?= cts=$(BACKEND_DIR)/4_cts.odb grt=$(BACKEND_DIR)/5_1_grt.odb repair=$(BACKEND_DIR)/5_3_repair.odb \
  final=$(BACKEND_DIR)/6_final.odb
SCAN_HOLD_ODB ?= $(BACKEND_DIR)/6_final.odb
SCAN_HOLD_SPEF ?= $(BACKEND_DIR)/6_final.spef
SCAN_HOLD_DEF ?= $(BACKEND_DIR)/6_final.def
SCAN_HOLD_POWER_SIGNOFF ?= build/signoff/smc-base/power/instances.tsv
# per-instance power with the workload's activity that make idle-power leaves in POWER_DIR (flow/instance_power.tcl)
SCAN_HOLD_POWER_WORKLOAD ?= $(SCAN_HOLD_DIR)/workload_instances.tsv
# cells that the flow's hold repair inserts are named hold followed by a number
SCAN_HOLD_PATTERN ?= ^hold\d+$$
SCAN_HOLD_THREADS ?= 8

SCAN_HOLD_POWER_ODB ?= $(SCAN_HOLD_ODB)
SCAN_HOLD_POWER_SPEF ?= $(SCAN_HOLD_SPEF)

.PHONY: scan-hold

# tests/power/power.mk, which sets POWER_DIR, is read after this file, and a rule's inputs are expanded as it is read
SCAN_HOLD_ACTIVITY ?= build/power/workload.vcd

$(SCAN_HOLD_DIR)/workload_instances.tsv: $(SCAN_HOLD_ACTIVITY) flow/instance_power.tcl
	mkdir -p $(SCAN_HOLD_DIR)
	env SMC_PLATFORM=$(BACKEND_PLATFORM) SMC_LIBS="$(POWER_LIBS)" SMC_ODB=$(SCAN_HOLD_POWER_ODB) SMC_SPEF=$(SCAN_HOLD_POWER_SPEF) \
	  SMC_SDC=sdc/smc_func.sdc SMC_SCOPE=$(POWER_SCOPE) SMC_ACTIVITY=$< SMC_OUT=$@ \
	  openroad -threads 4 -no_init -exit flow/instance_power.tcl > $(SCAN_HOLD_DIR)/workload_instances.log 2>&1 \
	  || { tail -5 $(SCAN_HOLD_DIR)/workload_instances.log; exit 1; }

scan-hold: $(SCAN_HOLD_POWER_WORKLOAD)
	mkdir -p $(SCAN_HOLD_DIR)
	for stage in $(SCAN_HOLD_STAGES); do \
	  name=$${stage%%=*}; odb=$${stage#*=}; \
	  env SMC_PLATFORM=$(BACKEND_PLATFORM) SMC_STEP=names SMC_ODB=$$odb SMC_OUT=$(SCAN_HOLD_DIR)/names_$$name.tsv \
	    openroad -no_init -exit flow/scan_hold.tcl > $(SCAN_HOLD_DIR)/names_$$name.log 2>&1 \
	    || { tail -5 $(SCAN_HOLD_DIR)/names_$$name.log; exit 1; }; \
	done
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(BACKEND_SLOW_LIBS)";; fast) libs="$(BACKEND_FAST_LIBS)";; *) libs="$(POWER_LIBS)";; esac; \
	  env SMC_PLATFORM=$(BACKEND_PLATFORM) SMC_STEP=corner SMC_ODB=$(SCAN_HOLD_ODB) SMC_SPEF=$(SCAN_HOLD_SPEF) \
	    SMC_LIBS="$$libs" SMC_SDC=sdc/smc_func.sdc SMC_CORNER=$$corner SMC_OUT=$(SCAN_HOLD_DIR)/$$corner \
	    SMC_HOLD_PATTERN='$(SCAN_HOLD_PATTERN)' openroad -threads $(SCAN_HOLD_THREADS) -no_init -exit flow/scan_hold.tcl \
	    > $(SCAN_HOLD_DIR)/$$corner.log 2>&1 || { grep -v '^\[WARNING' $(SCAN_HOLD_DIR)/$$corner.log | tail -5; exit 1; }; \
	  grep '^scan_hold:' $(SCAN_HOLD_DIR)/$$corner.log; \
	done
	$(PYTHON) flow/scan_hold.py $(foreach stage,$(SCAN_HOLD_STAGES),--stage $(firstword $(subst =, ,$(stage)))=$(SCAN_HOLD_DIR)/names_$(firstword $(subst =, ,$(stage))).tsv) \
	  --corner SS=$(SCAN_HOLD_DIR)/slow --corner TT=$(SCAN_HOLD_DIR)/typical --corner FF=$(SCAN_HOLD_DIR)/fast \
	  --hold-corner FF $(if $(SCAN_HOLD_POWER_SIGNOFF),--power-signoff $(SCAN_HOLD_POWER_SIGNOFF)) --power-workload $(SCAN_HOLD_POWER_WORKLOAD) \
	  $(if $(SCAN_HOLD_DEF),--def $(SCAN_HOLD_DEF)) --hold-pattern '$(SCAN_HOLD_PATTERN)' \
	  --report $(SCAN_HOLD_DIR)/report.rst --figures $(SCAN_HOLD_DIR)/figures.txt

# Setup and hold of one stage's database in both modes at SS, TT and FF (flow/stage_check.tcl), one session each,
# by the placement estimate unless STAGE_SPEF is given.
STAGE_ODB ?= $(BACKEND_DIR)/4_cts.odb
STAGE_SPEF ?=
STAGE_NAME ?= $(basename $(notdir $(STAGE_ODB)))
STAGE_DIR ?= build/stage-check/$(notdir $(BACKEND_DIR))-$(STAGE_NAME)
.PHONY: stage-check

stage-check:
	mkdir -p $(STAGE_DIR)
	status=0; pids=; \
	for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(BACKEND_SLOW_LIBS)";; FF) libs="$(BACKEND_FAST_LIBS)";; *) libs="$(POWER_LIBS)";; esac; \
	  for mode in func shift; do \
	    env SMC_PLATFORM=$(BACKEND_PLATFORM) SMC_ODB=$(STAGE_ODB) SMC_SPEF=$(STAGE_SPEF) SMC_LIBS="$$libs" \
	      SMC_SDC=sdc/smc_$$mode.sdc SMC_MODE=$$mode SMC_CORNER=$$corner SMC_STAGE=$(STAGE_NAME) \
	      openroad -threads 2 -no_init -exit flow/stage_check.tcl > $(STAGE_DIR)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS TT FF; do for mode in func shift; do \
	  grep -h '^stage_check:' $(STAGE_DIR)/$${mode}_$$corner.log || { echo "stage-check: $$mode $$corner gave no figures"; status=1; }; \
	done; done | tee $(STAGE_DIR)/figures.txt; \
	grep -q FAIL $(STAGE_DIR)/figures.txt && status=1; \
	[ $$(grep -c '^stage_check: .* a clock at all' $(STAGE_DIR)/figures.txt) -eq 6 ] || status=1; \
	exit $$status
