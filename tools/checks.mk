# reset and scan checks in the simulator (poppy); cell models and paths come from checks/checks.mk
POPPY ?= poppy
SIM_THREADS ?= 4
NETLIST ?= build/synth/osnr_monitor.v
RESET_SEED ?= 1

SIM_SOURCES ?= .
RESET_RTL = $(addprefix $(SIM_SOURCES)/,$(shell sed -e 's://.*::' $(SIM_SOURCES)/rtl/files.f $(SIM_SOURCES)/models/files.f)) \
  -v $(ICG_MODEL)
RESET_NETLIST = -nospecify $(addprefix -v ,$(CELL_MODELS)) -f models/files.f rtl/osnr_pkg.sv $(NETLIST)

# one run from unknown state, one from a random two-state start that shows registers the reset misses
define reset_runs
	mkdir -p $(CHECK_OUT)/reset
	$(POPPY) sim --threads $(SIM_THREADS) $(2) $(SIM_SOURCES)/tests/osnr_reset_tb.sv --top osnr_reset_tb \
	  --seed $(RESET_SEED) +seed=$(RESET_SEED) > $(CHECK_OUT)/reset/$(1)_x.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|PASS|FAIL)" $(CHECK_OUT)/reset/$(1)_x.log | head -8; \
	  test $$status -eq 0 && grep -q "^PASS" $(CHECK_OUT)/reset/$(1)_x.log
	$(POPPY) sim --threads $(SIM_THREADS) --two-state=random:$(RESET_SEED) --two-state-module osnr_monitor \
	  $(2) $(SIM_SOURCES)/tests/osnr_reset_tb.sv --top osnr_reset_tb \
	  --seed $(RESET_SEED) +seed=$(RESET_SEED) > $(CHECK_OUT)/reset/$(1)_random.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|PASS|FAIL)" $(CHECK_OUT)/reset/$(1)_random.log | head -8; \
	  test $$status -eq 0 && grep -q "^PASS" $(CHECK_OUT)/reset/$(1)_random.log
endef

.PHONY: check-reset check-reset-rtl check-reset-netlist

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	$(call reset_runs,rtl,$(RESET_RTL))

check-reset-netlist: cell-models $(NETLIST)
	$(call reset_runs,netlist,$(RESET_NETLIST))

# scan shift through every chain of the routed netlist
SCAN_NETLIST ?= build/flow/results/asap7/osnr_monitor/base/6_final.v

.PHONY: check-scan

check-scan: cell-models $(SCAN_NETLIST)
	mkdir -p $(CHECK_OUT)/scan
	$(POPPY) sim --threads $(SIM_THREADS) -nospecify $(addprefix -v ,$(CELL_MODELS)) -f models/files.f $(SCAN_NETLIST) \
	  tests/osnr_scan_tb.sv --top osnr_scan_tb --seed $(RESET_SEED) +seed=$(RESET_SEED) > $(CHECK_OUT)/scan/shift.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|PASS|FAIL|chain)" $(CHECK_OUT)/scan/shift.log | head -12; \
	  test $$status -eq 0 && grep -q "^PASS" $(CHECK_OUT)/scan/shift.log
