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
