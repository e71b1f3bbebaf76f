# the grade's second spin, read when make runs with GRADE=low_power: the
# grade's flow settings and constraints with the spin's patched sources
# (low_power/low_power.mk makes the copy). The grade's configuration builds
# the new clock gates as it builds the channel gates, the SRAM gates
# included, so the spin has no flow settings of its own.
BUILD := build/low_power
FLOW_CONFIG := fast/config.mk
SDC_DIR := fast
SYNTH_ROOT := build/low_power/src
GRADE_INPUTS_floorplan := flow/config.mk

# the own checks on the spin's layout and views
LAYOUT_DEFS := build/low_power/flow/def
VIEWS := build/low_power/views
CHECK_OUT := build/low_power/checks
FLOW_SETTINGS := flow/config.mk fast/config.mk
FUNC_SDC := fast/func.sdc
SCAN_NETLIST := build/low_power/flow/results/asap7/osnr_monitor/base/6_final.v
RESET_SOURCES := build/low_power/src
# every pin against release 1.2's (the alarm ECO's routed layout), and
# abutment at the grade's period
PIN_REFERENCE_DEF := build/eco/flow/results/asap7/osnr_monitor/base/6_final.def
ABUTMENT_PERIOD := 853.333

# scan shift models beside the functional views
SHIFT_VIEWS := 1

# the grade's repair stage on the routed database
ROUTE_REPAIR := 1
ROUTE_REPAIR_SETUP_MARGIN := 25
ROUTE_REPAIR_HOLD_MARGIN := 10
GRADE_INPUTS_route := flow/scripts/route_repair.tcl

# supply feed points of the spin's sign-off configuration
BUMP_CONFIG := signoff/osnr_monitor_fast_low_power.toml

# spare groups that the plan derives for the grade's grid
SPARE_GROUPS := 59

# the placement repair can buffer scan_en with clock inverters (CKINVDCx16
# and CKINVDCx20 among plain ones in two of the spin's builds), so the scan
# enable checks of the floorplan and the spares count those as inverting too
export CHECK_INVERTERS := INV* CKINV*
