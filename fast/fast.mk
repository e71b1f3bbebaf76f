# the 150 GBd grade: the alarm ECO's function at 1.171875 GHz, a new layout
# from synthesis in build/fast. Its sources are a copy of the frozen RTL,
# tests and models with the ECO's two patches and then the grade's RTL
# patches of fast/rtl applied in name order; its layout is built by the
# released layout's rules under GRADE=fast (fast/grade.mk).

FAST_BUILD := build/fast
FAST_SOURCES := $(FAST_BUILD)/src
FAST_PATCHES := eco/01-rtl-alarm.patch eco/02-tests-alarm.patch $(sort $(wildcard fast/rtl/*.patch))
FAST_INPUTS = $(sort $(shell find rtl tests models -type f)) $(FAST_PATCHES)
FAST_MAKE = $(MAKE) --no-print-directory GRADE=fast

.PHONY: fast-sources
fast-sources: $(FAST_BUILD)/sources.done

# the copy is redone when a source or patch changes in content, comes or goes
$(FAST_BUILD)/sources.md5: FORCE
	@mkdir -p $(FAST_BUILD)
	@md5sum $(FAST_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fast-sources: inputs changed"; fi

# every hunk must apply exactly, as for the ECO's copy
$(FAST_BUILD)/sources.done: $(FAST_BUILD)/sources.md5
	@rm -rf $(FAST_SOURCES) $@
	@mkdir -p $(FAST_SOURCES)
	cp -R rtl tests models $(FAST_SOURCES)/
	@for file in $(FAST_PATCHES); do \
	  echo "fast-sources: $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(FAST_SOURCES) -i $(abspath .)/$$file < /dev/null || exit 1; \
	done
	touch $@

# the grade's stages and views under the released rules: make fast-place,
# fast-route, fast-views and so on; make fast builds its GDS and views
FAST_TARGETS := synth synth-units floorplan place cts route final gds views placement-units unit-slack unit-slack-routed bump-sources hold-report
.PHONY: fast $(addprefix fast-,$(FAST_TARGETS))
$(addprefix fast-,$(FAST_TARGETS)): fast-sources
	@$(FAST_MAKE) $(patsubst fast-%,%,$@)

fast: fast-gds fast-views

# the grade's spare cells and the groups within reach of each unit (build/fast/spares/spares.txt)
.PHONY: fast-spares
fast-spares: fast-sources
	@$(FAST_MAKE) spares-report

# equivalence of the grade's placed and routed netlists with its RTL
.PHONY: fast-equiv-place fast-equiv-final
fast-equiv-place fast-equiv-final: fast-sources
	@$(FAST_MAKE) $(patsubst fast-%,%,$@)

# the own checks of the grade, each into a folder of its own under
# build/fast/checks: the layout checks on its layout and views, the pins
# against the released layout's, abutment at the grade's period, the reset
# check on its RTL, the scan shift on its routed netlist and the spare cells
# on its routed layout
FAST_CHECK_OUT := $(FAST_BUILD)/checks
FAST_OWN_CHECKS := tools-confined floorplan pins layers slvt clock-tree liberty liberty-shift abutment views reset scan spares
fast_check_target = $(or $(FAST_CHECK_$(1)),check-$(1))
FAST_CHECK_tools-confined := tools-confined
FAST_CHECK_clock-tree := check-clock-tree-routed
FAST_CHECK_liberty-shift := check-liberty LIBERTY_MODE=shift
FAST_CHECK_views := check-views VIEW_LIBERTY_MODES="func shift"
FAST_CHECK_reset := check-reset-rtl

.PHONY: fast-own-checks $(addprefix fast-check-,$(FAST_OWN_CHECKS))
$(addprefix fast-check-,$(FAST_OWN_CHECKS)): fast-sources
	@mkdir -p $(FAST_CHECK_OUT)/$(patsubst fast-check-%,%,$@)
	$(FAST_MAKE) CHECK_OUT=$(FAST_CHECK_OUT)/$(patsubst fast-check-%,%,$@) CHECK_THREADS=4 \
	  $(call fast_check_target,$(patsubst fast-check-%,%,$@))

fast-own-checks: fast-sources
	@passed=0; failed=0; \
	for check in $(FAST_OWN_CHECKS); do \
	  mkdir -p $(FAST_CHECK_OUT)/$$check; \
	  if $(MAKE) --no-print-directory fast-check-$$check > $(FAST_CHECK_OUT)/$$check/check.log 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "fast-own-checks: $$check $$result"; \
	  grep -E "^(  FAIL|PASS|FAIL|ERROR|chain [0-9]|tools:)" $(FAST_CHECK_OUT)/$$check/check.log | cut -c1-240; \
	done; \
	echo "fast-own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the grade's placed layout by unit and its routed layout, for the documents
FAST_RESULTS := $(FAST_BUILD)/flow/results/asap7/osnr_monitor/base
.PHONY: fast-picture
fast-picture:
	@mkdir -p $(FAST_BUILD)/pictures
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FAST_BUILD)/flow/def/3_place.def PICTURE_PNG=$(abspath doc/images/fast_placed.png) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads 4 flow/scripts/picture.tcl > $(FAST_BUILD)/pictures/placed.log 2>&1
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FAST_RESULTS)/6_final.def PICTURE_PNG=$(abspath doc/images/fast_routed.png) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads 4 flow/scripts/routed_picture.tcl > $(FAST_BUILD)/pictures/routed.log 2>&1

# IR drop of the grade at each bump alignment of the power grid's record
# (run record of the power grid under the bump array, second grid): name,
# VDD column x, VSS column x and row y, modulo 50 um; each alignment's feed
# points go into a copy of the grade's configuration under build/fast/ir,
# and sign-off's ir check runs on it alone
FAST_IR_ALIGNMENTS := centred:5.5:30.5:21.44 x1:10.0:35.0:48.8 x1-row:10.0:35.0:21.44 x2:31.9:6.9:48.8 \
  x3:40.4:15.4:48.8 x4:1.5:26.5:48.8 a:37.7:12.7:48.8 b:48.8:23.8:48.8 b-row:48.8:23.8:21.44 \
  c:15.4:40.4:48.8 d:21.1:46.1:48.8 mid:43.3:18.3:48.8
FAST_IR_DIR := $(FAST_BUILD)/ir
.PHONY: fast-ir-alignments
fast-ir-alignments:
	@mkdir -p $(FAST_IR_DIR)
	@for alignment in $(FAST_IR_ALIGNMENTS); do \
	  name=$${alignment%%:*}; rest=$${alignment#*:}; vdd=$${rest%%:*}; rest=$${rest#*:}; vss=$${rest%%:*}; row=$${rest#*:}; \
	  BUMP_DEF=$(FAST_BUILD)/flow/def/6_final.def BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) BUMP_X=$$vdd BUMP_X_VSS=$$vss \
	    BUMP_Y=$$row BUMP_OUT=$(FAST_IR_DIR)/$$name.sources \
	    $(OPENROAD) -exit -no_init -no_splash -threads 2 flow/scripts/bump_sources.tcl > $(FAST_IR_DIR)/$$name.sources.log 2>&1 \
	    || { tail -5 $(FAST_IR_DIR)/$$name.sources.log; exit 1; }; \
	  python3 flow/scripts/set_sources.py $(FAST_CONFIG) $(FAST_IR_DIR)/$$name.sources $(FAST_IR_DIR)/ir_$$name.toml || exit 1; \
	done
	@for alignment in $(FAST_IR_ALIGNMENTS); do echo $${alignment%%:*}; done | xargs -P 3 -I{} sh -c \
	  'signoff run $(FAST_IR_DIR)/ir_{}.toml --only ir --out $(FAST_IR_DIR)/run_{} -j 2 -v > $(FAST_IR_DIR)/run_{}.log 2>&1; \
	   printf "%-7s %s\n" {} "$$(grep -E "drop/|SIGNOFF" $(FAST_IR_DIR)/run_{}.log | tr -s " " | tr "\n" " ")"'
