export FLOW_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_SETTINGS_DIR)/..)

export DESIGN_NAME = osnr_monitor
export DESIGN_NICKNAME = osnr_monitor
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/layout.sdc
export LAYOUT_SDC = $(SDC_FILE)

# floorplan
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 2
# outline frozen with the RTL: the one that 52% and 2:1 gave for the netlist
# of 40 channels
export CORE_AREA = 2.16 2.16 183.6 90.72
export DIE_AREA = 0 0 185.76 92.88
export PRE_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scripts/outline.tcl
# 1 keeps the floorplan's setup repair off the don't-use cells (outline.tcl
# sets the list), as every later stage is. Release 1.2 and its ECO were built
# with 0 and rebuild byte for byte only so, and a new layout sets 1.
export FLOORPLAN_DONT_USE = 0
export FOOTPRINT_TCL = $(FLOW_SETTINGS_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SETTINGS_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_SETTINGS_DIR)/scripts/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/scripts/place_check.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SETTINGS_DIR)/scripts/clock_trunk.tcl
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_MAX_SKEW = 40
export POST_CTS_TCL = $(FLOW_SETTINGS_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS_DIR)/scripts/upper_metal_rc.tcl
