export DESIGN_NAME = smc
export PLATFORM = asap7

# synthesis is run by flow/synth.tcl; the flow starts from its netlist
export VERILOG_FILES = $(SMC_NETLIST)
export SDC_FILE = $(SMC_ROOT)/sdc/smc_func.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(SMC_ROOT)/flow/floorplan.tcl
export SMC_FROZEN_AREA = 7929.5
export SMC_UTILIZATION = 0.54
export SMC_ASPECT = 1.6
export MACRO_PLACEMENT_TCL = $(SMC_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SMC_ROOT)/flow/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(SMC_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(SMC_ROOT)/flow/scan_stitch.tcl
export SMC_CHAIN_LENGTH = 560
export SMC_SCAN_CHAINS = 16
export PRE_RESIZE_TCL = $(SMC_ROOT)/flow/issue_area.tcl
export PRE_DETAIL_PLACE_TCL = $(SMC_ROOT)/flow/issue_release.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 20
# routed wires run longer than the placement estimate, so design rules are repaired with room
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# the stage reports' metrics take half a minute each and nothing here reads them
export SKIP_REPORT_METRICS = 1
