# sign-off's cell power of a layout by class and by unit, and the registers
# on the free clock that change rarely, from a sign-off run's per-instance
# power and activity with the routed netlist and DEF that the run read
POWER_RUN ?= build/signoff/broadcast
POWER_NETLIST ?= build/broadcast/flow/results/asap7/osnr_monitor/base/6_final.v
POWER_DEF ?= $(POWER_NETLIST:.v=.def)
POWER_OUT ?= $(firstword $(subst /flow/, ,$(POWER_NETLIST)))/power_table

# the configuration whose SRAM constants the run added; empty takes the one
# that the run's report names
POWER_CONFIG ?=

.PHONY: power-table
power-table:
	@mkdir -p $(POWER_OUT)
	python3 flow/scripts/power_table.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	  --lefs $(PICTURE_LEFS) $(if $(POWER_CONFIG),--config $(POWER_CONFIG)) --out $(POWER_OUT)

# release 2.2's layout and the second spin, each from the run that make
# signoff writes for it
.PHONY: broadcast-power-table low-power-power-table
broadcast-power-table:
	@$(MAKE) --no-print-directory power-table POWER_RUN=build/signoff/broadcast


low-power-power-table:
	@$(MAKE) --no-print-directory power-table POWER_RUN=build/signoff/low_power \
	  POWER_NETLIST=build/low_power/flow/results/asap7/osnr_monitor/base/6_final.v
