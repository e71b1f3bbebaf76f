# the 150 GBd grade's second spin: release 2.2's function with the clocks
# gated where they do no work, a new layout from synthesis in
# build/low_power. Its sources are a copy of the frozen RTL, tests and models
# with the alarm ECO's patches, the broadcast change's patches and then the
# power patch of low_power/ applied in that order; its layout is built by
# the grade's rules under GRADE=low_power (low_power/grade.mk).

LOW_POWER_BUILD := build/low_power
LOW_POWER_SOURCES := $(LOW_POWER_BUILD)/src
LOW_POWER_PATCHES := $(BROADCAST_PATCHES) $(sort $(wildcard low_power/*.patch))
LOW_POWER_INPUTS = $(sort $(shell find rtl tests models -type f)) $(LOW_POWER_PATCHES)
LOW_POWER_MAKE = $(MAKE) --no-print-directory GRADE=low_power
LOW_POWER_CONFIG := signoff/osnr_monitor_fast_low_power.toml

.PHONY: low-power-sources
low-power-sources: $(LOW_POWER_BUILD)/sources.done

# the copy is redone when a source or patch changes in content, comes or goes
$(LOW_POWER_BUILD)/sources.md5: FORCE
	@mkdir -p $(LOW_POWER_BUILD)
	@md5sum $(LOW_POWER_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "low-power-sources: inputs changed"; fi

# every hunk must apply exactly, as for the other copies
$(LOW_POWER_BUILD)/sources.done: $(LOW_POWER_BUILD)/sources.md5
	@rm -rf $(LOW_POWER_SOURCES) $@
	@mkdir -p $(LOW_POWER_SOURCES)
	cp -R rtl tests models $(LOW_POWER_SOURCES)/
	@for file in $(LOW_POWER_PATCHES); do \
	  echo "low-power-sources: $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(LOW_POWER_SOURCES) -i $(abspath .)/$$file < /dev/null || exit 1; \
	done
	touch $@

# release 2.2's testbench, four-state runs and chain bench on the spin's
# copy, at the grade's period
LOW_POWER_SIM = SIM_SOURCES=$(LOW_POWER_SOURCES) SIM_DIR=$(LOW_POWER_BUILD)/sim BENCH_RUNS="$(ALARM_RUNS)" PERIOD_NS=0.853333

.PHONY: low-power-bench low-power-bench-4state low-power-chain
low-power-bench low-power-bench-4state low-power-chain: low-power-sources
	@$(MAKE) --no-print-directory $(patsubst low-power-%,%,$@) $(LOW_POWER_SIM)

# the spin's stages and views under the grade's rules: make low-power-place,
# low-power-route, low-power-views and so on; make low-power builds its GDS
# and views
LOW_POWER_TARGETS := synth synth-units floorplan place cts route final gds views placement-units unit-slack \
  unit-slack-routed bump-sources hold-report spares-report
.PHONY: low-power $(addprefix low-power-,$(LOW_POWER_TARGETS))
$(addprefix low-power-,$(LOW_POWER_TARGETS)): low-power-sources
	@$(LOW_POWER_MAKE) $(patsubst low-power-%,%,$@)

low-power: low-power-gds low-power-views

# equivalence of the spin's placed and routed netlists with its RTL
.PHONY: low-power-equiv-place low-power-equiv-final
low-power-equiv-place low-power-equiv-final: low-power-sources
	@$(LOW_POWER_MAKE) $(patsubst low-power-%,%,$@)

# IR drop of the spin at the twelve bump alignments of the grade
# (FAST_IR_ALIGNMENTS), each alignment's feed points in a copy of the spin's
# configuration under build/low_power/ir, with sign-off's ir check alone
LOW_POWER_IR_DIR := $(LOW_POWER_BUILD)/ir
.PHONY: low-power-ir-alignments
low-power-ir-alignments:
	@mkdir -p $(LOW_POWER_IR_DIR)
	@for alignment in $(FAST_IR_ALIGNMENTS); do \
	  name=$${alignment%%:*}; rest=$${alignment#*:}; vdd=$${rest%%:*}; rest=$${rest#*:}; vss=$${rest%%:*}; row=$${rest#*:}; \
	  BUMP_DEF=$(LOW_POWER_BUILD)/flow/def/6_final.def BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) BUMP_X=$$vdd BUMP_X_VSS=$$vss \
	    BUMP_Y=$$row BUMP_OUT=$(LOW_POWER_IR_DIR)/$$name.sources \
	    $(OPENROAD) -exit -no_init -no_splash -threads 2 flow/scripts/bump_sources.tcl > $(LOW_POWER_IR_DIR)/$$name.sources.log 2>&1 \
	    || { tail -5 $(LOW_POWER_IR_DIR)/$$name.sources.log; exit 1; }; \
	  python3 flow/scripts/set_sources.py $(LOW_POWER_CONFIG) $(LOW_POWER_IR_DIR)/$$name.sources $(LOW_POWER_IR_DIR)/ir_$$name.toml || exit 1; \
	done
	@for alignment in $(FAST_IR_ALIGNMENTS); do echo $${alignment%%:*}; done | xargs -P 3 -I{} sh -c \
	  'signoff run $(LOW_POWER_IR_DIR)/ir_{}.toml --only ir --out $(LOW_POWER_IR_DIR)/run_{} -j 2 -v > $(LOW_POWER_IR_DIR)/run_{}.log 2>&1; \
	   printf "%-7s %s\n" {} "$$(grep -E "drop/|SIGNOFF" $(LOW_POWER_IR_DIR)/run_{}.log | tr -s " " | tr "\n" " ")"'
