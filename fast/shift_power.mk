# shift power of the grade at TT, on its routed layout with the extracted TT
# parasitics and the shift constraints, from the activity of a shift run on
# its routed netlist; SHIFT_POWER_BUILD points it at another build folder of
# the grade, such as an earlier release's
SHIFT_POWER_BUILD ?= build/fast
SHIFT_POWER_OUT ?= $(SHIFT_POWER_BUILD)/shift_power
SHIFT_POWER_RESULTS = $(SHIFT_POWER_BUILD)/flow/results/asap7/osnr_monitor/base
SHIFT_POWER_NETLIST = $(SHIFT_POWER_RESULTS)/6_final.v

# the window opens after the load cycles, which fill every chain several
# times over and leave few SRAM words unwritten; random or checker
SHIFT_LOAD_CYCLES ?= 5000
SHIFT_WINDOW_CYCLES ?= 4000
SHIFT_PATTERN ?= random
SHIFT_SEED ?= 1
SHIFT_POWER_VCD = $(SHIFT_POWER_OUT)/$(SHIFT_PATTERN).vcd

.PHONY: fast-shift-power
fast-shift-power: shift-power-activity
	POWER_DEF=$(SHIFT_POWER_RESULTS)/6_final.def POWER_SPEF=$(SHIFT_POWER_BUILD)/views/osnr_monitor_TT.spef \
	POWER_SDC=fast/shift.sdc POWER_VCD=$(SHIFT_POWER_VCD) POWER_SCOPE=osnr_scan_power_tb/dut \
	POWER_REPORT=$(SHIFT_POWER_OUT)/$(SHIFT_PATTERN)_power.txt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/shift_power.tcl > $(SHIFT_POWER_OUT)/$(SHIFT_PATTERN)_power.log 2>&1 \
	  || { tail -5 $(SHIFT_POWER_OUT)/$(SHIFT_PATTERN)_power.log; exit 1; }
	@sed -n '/^pins annotated/,$$p' $(SHIFT_POWER_OUT)/$(SHIFT_PATTERN)_power.txt | grep -v "^ \|^-\|^Group\|^$$"

include tools/shift_power.mk
