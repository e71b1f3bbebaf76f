# the own checks of the spin, each into a folder of its own under
# build/low_power/checks: the grade's layout checks on the spin's layout and
# views, the starting utilisation among the floorplan items, the pins against
# release 1.2's and release 2.2's, the abstract and pin table against release
# 2.2's, the reset check on the patched RTL, the scan shift through every
# chain of the routed netlist and the spare cells
LOW_POWER_CHECK_OUT = $(LOW_POWER_BUILD)/checks
LOW_POWER_OWN_CHECKS := tools-confined floorplan pins layers slvt clock-tree liberty liberty-shift abutment views \
  abstract reset scan spares
low_power_check_target = $(or $(LOW_POWER_CHECK_$(1)),check-$(1))
LOW_POWER_CHECK_tools-confined := tools-confined
LOW_POWER_CHECK_pins := check-pins-releases
LOW_POWER_CHECK_clock-tree := check-clock-tree-routed
LOW_POWER_CHECK_liberty-shift := check-liberty LIBERTY_MODE=shift
LOW_POWER_CHECK_views := check-views VIEW_LIBERTY_MODES="func shift"
LOW_POWER_CHECK_abstract := check-abstract-release
LOW_POWER_CHECK_reset := check-reset-rtl

.PHONY: low-power-own-checks $(addprefix low-power-check-,$(LOW_POWER_OWN_CHECKS))
$(addprefix low-power-check-,$(LOW_POWER_OWN_CHECKS)): low-power-sources
	@mkdir -p $(LOW_POWER_CHECK_OUT)/$(patsubst low-power-check-%,%,$@)
	$(LOW_POWER_MAKE) CHECK_OUT=$(LOW_POWER_CHECK_OUT)/$(patsubst low-power-check-%,%,$@) CHECK_THREADS=4 \
	  $(call low_power_check_target,$(patsubst low-power-check-%,%,$@))

low-power-own-checks: low-power-sources
	@passed=0; failed=0; \
	for check in $(LOW_POWER_OWN_CHECKS); do \
	  mkdir -p $(LOW_POWER_CHECK_OUT)/$$check; \
	  if $(MAKE) --no-print-directory low-power-check-$$check > $(LOW_POWER_CHECK_OUT)/$$check/check.log 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "low-power-own-checks: $$check $$result"; \
	  grep -E "^(  FAIL|PASS|FAIL|ERROR|chain [0-9]|tools:|abstract|pin table)" $(LOW_POWER_CHECK_OUT)/$$check/check.log | cut -c1-240; \
	done; \
	echo "low-power-own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the pins against release 1.2's (the grade's PIN_REFERENCE_DEF) and then
# against release 2.2's routed layout
LOW_POWER_PIN_RELEASE_DEF := build/broadcast/flow/def/6_final.def
.PHONY: check-pins-releases
check-pins-releases:
	@status=0; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	echo "pins against release 2.2's:"; \
	python3 checks/pin_compare.py --reference $(LOW_POWER_PIN_RELEASE_DEF) --layout $(ROUTED_DEF) || status=1; \
	exit $$status

# the spin's abstract and pin table against release 2.2's; a new layout
# keeps the boundary, so both must come out equal, the abstract's blocks
# compared by name
.PHONY: check-abstract-release
check-abstract-release:
	@mkdir -p $(CHECK_OUT)
	@for grade in broadcast low_power; do \
	  PIN_TABLE_LEFS="$(PICTURE_LEFS)" PIN_TABLE_DEF=build/$$grade/flow/def/6_final.def PIN_TABLE_OUT=$(CHECK_OUT)/pin_table_$$grade.rst \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/pin_table.tcl > $(CHECK_OUT)/pin_table_$$grade.log 2>&1 \
	    || { tail -5 $(CHECK_OUT)/pin_table_$$grade.log; exit 1; }; \
	done
	python3 flow/scripts/lef_compare.py build/broadcast/views/osnr_monitor.lef build/low_power/views/osnr_monitor.lef
	@if cmp -s $(CHECK_OUT)/pin_table_broadcast.rst $(CHECK_OUT)/pin_table_low_power.rst; then echo "pin table: equal to release 2.2's"; \
	  else echo "FAIL pin table: differs from release 2.2's"; diff $(CHECK_OUT)/pin_table_broadcast.rst $(CHECK_OUT)/pin_table_low_power.rst | head; exit 1; fi
