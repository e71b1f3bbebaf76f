# reset and scan checks in the simulator (poppy); cell models and paths come from checks/checks.mk
POPPY ?= poppy
# SIM_THREADS comes from tools/sim.mk
NETLIST ?= build/synth/osnr_monitor.v
RESET_SEED ?= 1

# the RTL check reads rtl/, models/ and tests/ of the repository, or of a
# patched copy that RESET_SOURCES names (build/eco/src); the file lists name
# their files from that root, so the simulator runs there
RESET_SOURCES ?=
RESET_RTL = -f rtl/files.f -f models/files.f -v $(ICG_MODEL)
RESET_NETLIST = -nospecify $(addprefix -v ,$(CELL_MODELS)) -f models/files.f rtl/osnr_pkg.sv $(NETLIST)
RESET_LOGS = $(abspath $(CHECK_OUT))/reset

# one run from unknown state, one from a random two-state start that shows registers the reset misses
define reset_runs
	mkdir -p $(RESET_LOGS)
	$(if $(3),cd $(3) && )$(POPPY) sim --threads $(SIM_THREADS) $(2) tests/osnr_reset_tb.sv --top osnr_reset_tb \
	  --seed $(RESET_SEED) +seed=$(RESET_SEED) > $(RESET_LOGS)/$(1)_x.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|PASS|FAIL)" $(RESET_LOGS)/$(1)_x.log | head -8; \
	  test $$status -eq 0 && grep -q "^PASS" $(RESET_LOGS)/$(1)_x.log
	$(if $(3),cd $(3) && )$(POPPY) sim --threads $(SIM_THREADS) --two-state=random:$(RESET_SEED) --two-state-module osnr_monitor \
	  $(2) tests/osnr_reset_tb.sv --top osnr_reset_tb \
	  --seed $(RESET_SEED) +seed=$(RESET_SEED) > $(RESET_LOGS)/$(1)_random.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|PASS|FAIL)" $(RESET_LOGS)/$(1)_random.log | head -8; \
	  test $$status -eq 0 && grep -q "^PASS" $(RESET_LOGS)/$(1)_random.log
endef

.PHONY: check-reset check-reset-rtl check-reset-netlist

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	$(call reset_runs,rtl,$(RESET_RTL),$(RESET_SOURCES))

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

# don't-use cells after every step of the layout and of the alarm ECO, from a
# DEF that laypnr writes of each step's database
LAYOUT_STEPS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts \
  5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_final
ECO_STEPS := 1_carry 2_clock 3_place 4_scan 5_scan_enable 6_groute 7_repair 8_route 9_link_hold 10_fill
STEP_DEF_DIR := $(BUILD)/dont_use/steps

.PHONY: dont-use-count-steps
dont-use-count-steps:
	@mkdir -p $(STEP_DEF_DIR)
	@for odb in $(foreach step,$(LAYOUT_STEPS),$(RESULTS)/$(step).odb) $(foreach step,$(ECO_STEPS),$(ECO_DB)/$(step).odb); do \
	  test -f $$odb || { echo "dont-use-count-steps: no $$odb"; exit 1; }; \
	  name=$$(basename $$(dirname $$odb))_$$(basename $$odb .odb); \
	  ODB=$$odb DEF=$(abspath $(STEP_DEF_DIR))/$$name.def $(LAYPNR) -exit -no_init -threads 4 flow/scripts/write_def.tcl \
	    > $(STEP_DEF_DIR)/$$name.log 2>&1 || { tail -5 $(STEP_DEF_DIR)/$$name.log; exit 1; }; \
	done
	python3 flow/scripts/dont_use_count.py --by-input $(foreach pattern,$(DONT_USE_PATTERNS),--pattern '$(pattern)') --fill 'FILLER*' \
	  $(foreach step,$(LAYOUT_STEPS),$(step)=$(STEP_DEF_DIR)/base_$(step).def) \
	  $(foreach step,$(ECO_STEPS),eco_$(step)=$(STEP_DEF_DIR)/db_$(step).def)
