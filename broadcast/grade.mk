# broadcast writes on the 150 GBd grade, read when make runs with
# GRADE=broadcast: the grade's flow settings and constraints, the patched
# copy for synthesis (the reference of the proof and of sign-off), and a
# layout that the metal-only change makes from the grade's routed database
# (tools/broadcast.mk) rather than the flow's stages
BUILD := build/broadcast
FLOW_CONFIG := fast/config.mk
SDC_DIR := fast
SYNTH_ROOT := build/broadcast/src
ECO_LAYOUT := 1

# the own checks on the change's layout and views
LAYOUT_DEFS := build/broadcast/flow/def
VIEWS := build/broadcast/views
CHECK_OUT := build/broadcast/checks
FLOW_SETTINGS := flow/config.mk fast/config.mk
FUNC_SDC := fast/func.sdc
SCAN_NETLIST := build/broadcast/flow/results/asap7/osnr_monitor/base/6_final.v
RESET_SOURCES := build/broadcast/src
# the pins against release 1.2's and release 2.1's, abutment at the grade's period
PIN_REFERENCE_DEF := build/eco/flow/results/asap7/osnr_monitor/base/6_final.def
ABUTMENT_PERIOD := 853.333
SHIFT_VIEWS := 1
BUMP_CONFIG := signoff/osnr_monitor_fast_broadcast.toml
SPARE_GROUPS := 59

# the proof of the change's netlists: the BROADCAST flip-flop's spare takes
# the register's name from the reference synthesis, and the grade's own
# synthesis stages guide the search as well
EQUIV_RENAME := build/broadcast/db/proof_names.txt
EQUIV_EXTRA_HINTS := build/fast/synth/stages

# the spare check holds the spares that the edit used to its assignment
SPARE_ASSIGNMENT := build/broadcast/db/1_edit.spares
