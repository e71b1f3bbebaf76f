# the 150 GBd grade's settings for the rules of the released layout, read
# when make runs with GRADE=fast: its build folder, flow configuration,
# constraints and patched sources (fast/fast.mk makes the copy)
BUILD := build/fast
FLOW_CONFIG := fast/config.mk
SDC_DIR := fast
SYNTH_ROOT := build/fast/src
GRADE_INPUTS_floorplan := flow/config.mk

# the own checks on the grade's layout and views
LAYOUT_DEFS := build/fast/flow/def
VIEWS := build/fast/views
CHECK_OUT := build/fast/checks
FLOW_SETTINGS := flow/config.mk fast/config.mk
FUNC_SDC := fast/func.sdc
SCAN_NETLIST := build/fast/flow/results/asap7/osnr_monitor/base/6_final.v
RESET_SOURCES := build/fast/src
# every pin against release 1.2's (the alarm ECO's routed layout), and
# abutment at the grade's period
PIN_REFERENCE_DEF := build/eco/flow/results/asap7/osnr_monitor/base/6_final.def
ABUTMENT_PERIOD := 853.333

# scan shift models beside the functional views
SHIFT_VIEWS := 1

# the repair stage on the routed database, in the route stage after the
# flow's route, to 10 ps of setup at SS and of hold at FF on the extracted
# wires
ROUTE_REPAIR := 1
ROUTE_REPAIR_SETUP_MARGIN := 25
ROUTE_REPAIR_HOLD_MARGIN := 10
GRADE_INPUTS_route := flow/scripts/route_repair.tcl

# supply feed points of the grade's sign-off configuration (make fast-bump-sources)
BUMP_CONFIG := signoff/osnr_monitor_fast.toml

# spare groups that the plan derives for the grade's grid
SPARE_GROUPS := 59
