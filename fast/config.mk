# flow settings of the 150 GBd grade: the released ones, with the grade's
# constraints and what the grade changes
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# constraints at 853.333 ps
export SDC_FILE = $(PROJECT_DIR)/fast/layout.sdc
export LAYOUT_SDC = $(SDC_FILE)

# a new layout keeps the don't-use cells out from the floorplan step on
export FLOORPLAN_DONT_USE = 1

# the scan-out gates take scan_en behind its port buffer, as the alarm ECO
# left them, so that the shift constraints of the ECO apply
export SCAN_OUT_ENABLE = buffered

# spare groups of the tape-out base on a 14.4 um grid, fixed before global
# placement (derived in the plan's section on the tape-out base)
export SPARE_CELLS = 1
export SPARE_PITCH = 14.4
export SPARE_FLAVOUR = R

# the chains ordered again after the clock tree, by clock leaf and arrival
export SCAN_REORDER = 1
