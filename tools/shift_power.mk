# scan shift activity for the shift power estimate (fast/shift_power.mk): the
# simulator runs the shift bench on a routed netlist and dumps the window as VCD
SHIFT_CELL_MODELS = $(CELL_MODELS_RVT) $(SHIFT_POWER_OUT)/cells/asap7_lvt.v $(SHIFT_POWER_OUT)/cells/asap7_slvt.v

.PHONY: shift-power-activity
shift-power-activity: $(SHIFT_POWER_NETLIST)
	@mkdir -p $(SHIFT_POWER_OUT)
	@$(MAKE) --no-print-directory cell-models CHECK_OUT=$(SHIFT_POWER_OUT) > /dev/null
	$(POPPY) sim --threads $(SIM_THREADS) -nospecify $(addprefix -v ,$(SHIFT_CELL_MODELS)) -f models/files.f \
	  $(SHIFT_POWER_NETLIST) fast/scan_power_tb.sv --top osnr_scan_power_tb --seed $(SHIFT_SEED) +seed=$(SHIFT_SEED) \
	  +load=$(SHIFT_LOAD_CYCLES) +window=$(SHIFT_WINDOW_CYCLES) +pattern=$(SHIFT_PATTERN) +vcd=$(SHIFT_POWER_VCD) \
	  > $(SHIFT_POWER_OUT)/$(SHIFT_PATTERN)_shift.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|PASS|FAIL|window|chain)" $(SHIFT_POWER_OUT)/$(SHIFT_PATTERN)_shift.log | head -12; \
	  test $$status -eq 0 && grep -q "^PASS" $(SHIFT_POWER_OUT)/$(SHIFT_PATTERN)_shift.log
