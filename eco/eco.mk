# the frozen RTL, tests and models stay as released; the ECO builds from a
# copy of them with every patch of eco/ applied in name order

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(sort $(shell find rtl tests models -type f)) $(ECO_PATCHES)

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources.done

# the copy is redone when a source or patch changes in content, comes or goes
$(ECO_BUILD)/sources.md5: FORCE
	@mkdir -p $(ECO_BUILD)
	@md5sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-sources: inputs changed"; fi

# every hunk must apply exactly: a fuzzed hunk can land in the wrong place,
# and a patch that looks applied already is refused rather than reversed
$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.md5
	@rm -rf $(ECO_SOURCES) $@
	@mkdir -p $(ECO_SOURCES)
	cp -R rtl tests models $(ECO_SOURCES)/
	@for file in $(ECO_PATCHES); do \
	  echo "eco-sources: $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_SOURCES) -i $(abspath .)/$$file < /dev/null || exit 1; \
	done
	touch $@

# a mode's constraints are the ECO's own where eco/ holds them, else the release's
eco_mode_sdc = $(firstword $(wildcard eco/$(1).sdc) constraints/$(1).sdc)

# synthesis and lint of the copy
include tools/eco.mk

# the scan shift models beside the functional views
include tools/shift_views.mk

# own checks of the ECO, each into a folder of its own under build/eco/checks:
# the layout checks on the ECO's routed layout and views, the chain items of
# the floorplan check on the ECO's layout and its floorplan items on the
# release's placed layout, which the ECO leaves as it was (utilisation is
# judged on placed cells), the scan shift on the ECO's netlist and the reset
# check on the patched RTL
ECO_CHECK_OUT := $(ECO_BUILD)/checks
ECO_ROUTED_DEF = $(ECO_RESULTS)/6_final.def
ECO_NEW_SINKS := u_cfg.threshold* u_cfg.alarm*
ECO_NEW_SINK_COUNT := 64
ECO_OWN_CHECKS := chains floorplan pins layers slvt clock-tree liberty liberty-shift abutment views scan reset

ECO_CHECK = $(MAKE) --no-print-directory CHECK_OUT=$(ECO_CHECK_OUT)/$(1) CHECK_THREADS=4 SIM_THREADS=4

.PHONY: eco-own-checks $(addprefix eco-check-,$(ECO_OWN_CHECKS))

eco-own-checks: eco-views eco-sources
	@passed=0; failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  mkdir -p $(ECO_CHECK_OUT)/$$check; \
	  if $(MAKE) --no-print-directory eco-check-$$check > $(ECO_CHECK_OUT)/$$check/check.log 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "eco-own-checks: $$check $$result"; \
	  grep -E "^(  FAIL|PASS|FAIL|ERROR|chain [0-9]|new sinks)" $(ECO_CHECK_OUT)/$$check/check.log | cut -c1-240; \
	done; \
	echo "eco-own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

eco-check-chains:
	$(call ECO_CHECK,chains) check-floorplan FLOORPLAN_ITEMS=scan PLACED_DEF=$(ECO_ROUTED_DEF)

eco-check-floorplan:
	$(call ECO_CHECK,floorplan) check-floorplan FLOORPLAN_ITEMS=floorplan

eco-check-pins:
	$(call ECO_CHECK,pins) check-pins ROUTED_DEF=$(ECO_ROUTED_DEF)

eco-check-layers:
	$(call ECO_CHECK,layers) check-layers ROUTED_DEF=$(ECO_ROUTED_DEF)

eco-check-slvt:
	$(call ECO_CHECK,slvt) check-slvt ROUTED_DEF=$(ECO_ROUTED_DEF)

eco-check-clock-tree:
	$(call ECO_CHECK,clock-tree) check-clock-tree-routed ROUTED_DEF=$(ECO_ROUTED_DEF) VIEWS=$(ECO_VIEW_DIR) \
	  CLOCK_NEW_SINKS="$(ECO_NEW_SINKS)" CLOCK_NEW_SINK_COUNT=$(ECO_NEW_SINK_COUNT)

eco-check-liberty:
	$(call ECO_CHECK,liberty) check-liberty VIEWS=$(ECO_VIEW_DIR)

eco-check-liberty-shift:
	$(call ECO_CHECK,liberty-shift) check-liberty VIEWS=$(ECO_VIEW_DIR) LIBERTY_MODE=shift

eco-check-abutment:
	$(call ECO_CHECK,abutment) check-abutment VIEWS=$(ECO_VIEW_DIR)

eco-check-views:
	$(call ECO_CHECK,views) check-views VIEWS=$(ECO_VIEW_DIR) VIEW_LIBERTY_MODES="func shift"

eco-check-scan:
	$(call ECO_CHECK,scan) check-scan SCAN_NETLIST=$(ECO_RESULTS)/6_final.v

eco-check-reset:
	$(call ECO_CHECK,reset) check-reset-rtl RESET_SOURCES=$(ECO_SOURCES)

# the shift models' checks seen to fail, on a copy of the ECO's views: the
# comparison of port arcs with a scan_out[0] arc 0.9 ns slow in the SS shift
# model, and the read-back with the functional SS model in the shift model's
# place, whose library name is wrong and whose scan ports have no arcs
ECO_FAULT_DIR := $(ECO_BUILD)/faults
ECO_FAULT_LINKS := osnr_monitor.v osnr_monitor_shift.sdc osnr_monitor_SS.spef osnr_monitor_TT.spef osnr_monitor_FF.spef

.PHONY: eco-fault-shift
eco-fault-shift: eco-views
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)/views
	cp $(ECO_VIEW_DIR)/osnr_monitor_shift_*.lib $(ECO_FAULT_DIR)/views/
	for file in $(ECO_FAULT_LINKS); do ln -s $(abspath $(ECO_VIEW_DIR))/$$file $(ECO_FAULT_DIR)/views/$$file; done
	python3 checks/faults/plant.py slow-scan-arc $(ECO_FAULT_DIR)/views/osnr_monitor_shift_SS.lib
	! $(MAKE) --no-print-directory check-liberty VIEWS=$(ECO_FAULT_DIR)/views LIBERTY_MODE=shift LIBERTY_JUDGE=ports \
	  CHECK_OUT=$(ECO_FAULT_DIR)/check > $(ECO_FAULT_DIR)/liberty_shift.log 2>&1
	grep -F "scan_out[0] clock to output" $(ECO_FAULT_DIR)/liberty_shift.log
	cp $(ECO_VIEW_DIR)/osnr_monitor_SS.lib $(ECO_FAULT_DIR)/views/osnr_monitor_shift_SS.lib
	! $(MAKE) --no-print-directory check-views VIEWS=$(ECO_FAULT_DIR)/views VIEW_LIBERTY_MODES=shift VIEW_SESSIONS=liberty-shift-SS \
	  CHECK_OUT=$(ECO_FAULT_DIR)/check > $(ECO_FAULT_DIR)/views_shift.log 2>&1
	grep -E "FAIL  SS shift Liberty (cell|arcs)" $(ECO_FAULT_DIR)/views_shift.log
