# broadcast writes, a metal-only change of the 150 GBd grade's routed layout
# of release 2.1. Its sources are the grade's copy (the alarm ECO's patches)
# with the patches of broadcast/ applied in name order; the grade's RTL,
# scripts and layout stay as they are.

BROADCAST_BUILD := build/broadcast
BROADCAST_SOURCES := $(BROADCAST_BUILD)/src
BROADCAST_PATCHES := $(FAST_PATCHES) $(sort $(wildcard broadcast/*.patch))
BROADCAST_INPUTS = $(sort $(shell find rtl tests models -type f)) $(BROADCAST_PATCHES)

.PHONY: broadcast-sources
broadcast-sources: $(BROADCAST_BUILD)/sources.done

# the copy is redone when a source or patch changes in content, comes or goes
$(BROADCAST_BUILD)/sources.md5: FORCE
	@mkdir -p $(BROADCAST_BUILD)
	@md5sum $(BROADCAST_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "broadcast-sources: inputs changed"; fi

$(BROADCAST_BUILD)/sources.done: $(BROADCAST_BUILD)/sources.md5
	@rm -rf $(BROADCAST_SOURCES) $@
	@mkdir -p $(BROADCAST_SOURCES)
	cp -R rtl tests models $(BROADCAST_SOURCES)/
	@for file in $(BROADCAST_PATCHES); do \
	  echo "broadcast-sources: $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(BROADCAST_SOURCES) -i $(abspath .)/$$file < /dev/null || exit 1; \
	done
	touch $@

# the testbench, its four-state runs and the chain bench on the patched copy,
# at the grade's period
BROADCAST_SIM = SIM_SOURCES=$(BROADCAST_SOURCES) SIM_DIR=$(BROADCAST_BUILD)/sim BENCH_RUNS="$(ALARM_RUNS)" PERIOD_NS=0.853333

.PHONY: broadcast-bench broadcast-bench-4state broadcast-chain
broadcast-bench broadcast-bench-4state broadcast-chain: broadcast-sources
	@$(MAKE) --no-print-directory $(patsubst broadcast-%,%,$@) $(BROADCAST_SIM)

# the change's layout, its views and the stages before them, and the
# synthesis of the patched copy that sign-off and the proofs take as their
# reference
include broadcast/route.mk
include broadcast/coupling.mk
include tools/broadcast.mk

.PHONY: broadcast
broadcast: broadcast-sources
	@$(FAST_MAKE) final
	@$(MAKE) --no-print-directory GRADE=broadcast synth gds views

# equivalence of the change's routed netlist with the patched RTL
.PHONY: broadcast-equiv-final
broadcast-equiv-final: broadcast-sources
	@$(MAKE) --no-print-directory GRADE=broadcast equiv-final

# the slack at SS and FF of every endpoint that the change reaches and
# through every existing net that gains a load, before the change on the
# grade's layout and after it, each on its own views' parasitics
BROADCAST_SLACK = $(BROADCAST_BUILD)/slack
.PHONY: broadcast-slack
broadcast-slack: $(BROADCAST_DB)/1_edit.reach
	@mkdir -p $(BROADCAST_SLACK)
	@for run in "before build/fast/flow/def/6_final.def build/fast/views" "after build/broadcast/flow/def/6_final.def build/broadcast/views"; do \
	  set -- $$run; \
	  for corner in SS FF; do \
	    SLACK_CORNER=$$corner SLACK_REACH=$(BROADCAST_DB)/1_edit.reach SLACK_OUT=$(BROADCAST_SLACK)/$$1_$$corner.tsv \
	    SLACK_DEF=$$2 SLACK_SPEF=$$3/osnr_monitor_$$corner.spef SLACK_SDC=fast/func.sdc \
	      $(OPENROAD) -exit -no_init -no_splash -threads 4 broadcast/slack_table.tcl > $(BROADCAST_SLACK)/$$1_$$corner.log 2>&1 \
	      || { tail -5 $(BROADCAST_SLACK)/$$1_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 broadcast/slack_summary.py $(BROADCAST_SLACK) | tee $(BROADCAST_SLACK)/summary.txt

# the own checks of the change, each into a folder of its own under
# build/broadcast/checks: the grade's layout checks on the change's layout
# and views, the pins against release 1.2's and release 2.1's, the abstract
# and pin table against release 2.1's, the reset check on the patched RTL,
# the scan shift through every chain of the routed netlist, and the spares
# held to the edit's assignment
BROADCAST_CHECK_OUT := $(BROADCAST_BUILD)/checks
BROADCAST_OWN_CHECKS := tools-confined floorplan pins pins-grade abstract layers slvt clock-tree liberty liberty-shift \
  abutment views reset scan spares
broadcast_check_target = $(or $(BROADCAST_CHECK_$(1)),check-$(1))
BROADCAST_CHECK_tools-confined := tools-confined
BROADCAST_CHECK_floorplan := check-floorplan FLOORPLAN_ITEMS="floorplan scan" PLACED_DEF=build/broadcast/flow/def/6_final.def \
  FLOORPLAN_DEF=build/fast/flow/def/2_floorplan.def
BROADCAST_CHECK_pins-grade := check-pins PIN_REFERENCE_DEF=build/fast/flow/def/6_final.def
BROADCAST_CHECK_abstract := check-abstract-equal
BROADCAST_CHECK_clock-tree := check-clock-tree-routed
BROADCAST_CHECK_liberty-shift := check-liberty LIBERTY_MODE=shift
BROADCAST_CHECK_views := check-views VIEW_LIBERTY_MODES="func shift"
BROADCAST_CHECK_reset := check-reset-rtl

.PHONY: broadcast-own-checks $(addprefix broadcast-check-,$(BROADCAST_OWN_CHECKS))
$(addprefix broadcast-check-,$(BROADCAST_OWN_CHECKS)): broadcast-sources
	@mkdir -p $(BROADCAST_CHECK_OUT)/$(patsubst broadcast-check-%,%,$@)
	$(MAKE) --no-print-directory GRADE=broadcast CHECK_OUT=$(BROADCAST_CHECK_OUT)/$(patsubst broadcast-check-%,%,$@) CHECK_THREADS=4 \
	  $(call broadcast_check_target,$(patsubst broadcast-check-%,%,$@))

broadcast-own-checks: broadcast-sources
	@passed=0; failed=0; \
	for check in $(BROADCAST_OWN_CHECKS); do \
	  mkdir -p $(BROADCAST_CHECK_OUT)/$$check; \
	  if $(MAKE) --no-print-directory broadcast-check-$$check > $(BROADCAST_CHECK_OUT)/$$check/check.log 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "broadcast-own-checks: $$check $$result"; \
	  grep -E "^(  FAIL|PASS|FAIL|ERROR|chain [0-9]|tools:|abstract|pin table)" $(BROADCAST_CHECK_OUT)/$$check/check.log | cut -c1-240; \
	done; \
	echo "broadcast-own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the change's abstract and pin table against the grade's of release 2.1,
# which a metal-only change inside the block leaves as they were; the
# abstract's pins come in another order from a database read from DEF, so
# its blocks are compared by name
.PHONY: check-abstract-equal
check-abstract-equal:
	@mkdir -p $(CHECK_OUT)
	@for grade in fast broadcast; do \
	  PIN_TABLE_LEFS="$(PICTURE_LEFS)" PIN_TABLE_DEF=build/$$grade/flow/def/6_final.def PIN_TABLE_OUT=$(CHECK_OUT)/pin_table_$$grade.rst \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/pin_table.tcl > $(CHECK_OUT)/pin_table_$$grade.log 2>&1 \
	    || { tail -5 $(CHECK_OUT)/pin_table_$$grade.log; exit 1; }; \
	done
	python3 flow/scripts/lef_compare.py build/fast/views/osnr_monitor.lef build/broadcast/views/osnr_monitor.lef
	@if cmp -s $(CHECK_OUT)/pin_table_fast.rst $(CHECK_OUT)/pin_table_broadcast.rst; then echo "pin table: equal to release 2.1's"; \
	  else echo "FAIL pin table: differs from release 2.1's"; diff $(CHECK_OUT)/pin_table_fast.rst $(CHECK_OUT)/pin_table_broadcast.rst | head; exit 1; fi
