# tool commands and stage rules live in tools/
include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/checks.mk
include tools/low_power_sim.mk

# the layout checks read the DEF of each stage
PLACED_DEF := $(DEF_DIR)/3_place.def
CTS_DEF := $(DEF_DIR)/4_cts.def
ROUTED_DEF := $(DEF_DIR)/6_final.def
include checks/checks.mk

# the ECO's patched copy of the sources
include eco/eco.mk

# the 150 GBd grade
include fast/fast.mk
include fast/shift_power.mk

# broadcast writes on the grade's tape-out base
include broadcast/broadcast.mk

# the grade's second spin, with the clocks gated where they do no work
include low_power/low_power.mk
include low_power/power.mk
include low_power/layout.mk
include low_power/checks.mk
include low_power/mutants.mk

.DEFAULT_GOAL := all
.PHONY: all synth synth-units floorplan place picture cts clock-report route final gds views clean

# every result from the committed files: the released layout and its views,
# then the alarm ECO's layout and views, which are the hand-off views of
# release 1.2's grade, the 150 GBd grade's layout and views, and its broadcast
# change's layout and views, and the grade's second spin
all: gds views eco eco-views fast broadcast low-power

synth: $(NETLIST)

# cells by unit against the plan
synth-units: $(UNIT_COUNT)

floorplan: $(RESULTS)/2_floorplan.odb

# through global placement and detailed placement, as in CI
place: $(RESULTS)/3_place.odb

# the placed design's picture for the documents, and the shared edge of two abutted copies
picture: doc/images/placed.png doc/images/boundary.png

# the placed picture colours cells by the units that units.tcl gives them
doc/images/placed.png: flow/scripts/units.tcl

# cells of each unit, where they landed, and how far they lie from their pins
# and SRAMs, in the placed and the routed layout
.PHONY: placement-units
UNIT_STAGES ?= 3_place 6_final
placement-units:
	mkdir -p $(BUILD)/units
	for stage in $(UNIT_STAGES); do \
	  UNIT_LEFS="$(PICTURE_LEFS)" UNIT_DEF=$(DEF_DIR)/$$stage.def \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/placement_units.tcl > $(BUILD)/units/$$stage.log 2>&1 || { tail -5 $(BUILD)/units/$$stage.log; exit 1; }; \
	  grep -v "^\[" $(BUILD)/units/$$stage.log > $(BUILD)/units/$$stage.txt; \
	  echo "== $$stage"; cat $(BUILD)/units/$$stage.txt; \
	done

# cells of the flow's size bars (*xp* and *x1p*) by master, in the synthesized
# netlist and in each stage's DEF; fill cells are counted apart
DONT_USE_PATTERNS := $(filter %_ASAP7*,$(PLATFORM_DONT_USE))
DONT_USE_NETLIST ?= $(NETLIST)
DONT_USE_DEFS ?= $(foreach stage,2_floorplan 3_place 4_cts 5_route 6_final,$(DEF_DIR)/$(stage).def)
DONT_USE_ORIGIN ?= --origin

.PHONY: dont-use-count dont-use-count-eco
dont-use-count:
	python3 flow/scripts/dont_use_count.py $(DONT_USE_ORIGIN) --netlist $(DONT_USE_NETLIST) \
	  $(foreach pattern,$(DONT_USE_PATTERNS),--pattern '$(pattern)') --fill 'FILLER*' $(DONT_USE_DEFS)

# the alarm ECO's routed layout against the released one, with the ECO's
# netlist, whose cell names are its own
dont-use-count-eco:
	@$(MAKE) --no-print-directory dont-use-count DONT_USE_NETLIST=$(ECO_NETLIST) DONT_USE_ORIGIN= \
	  DONT_USE_DEFS="release=$(ROUTED_DEF) eco=$(ECO_ROUTED_DEF)"

# drive, worst slew and load against their limits, and the setup and hold
# slack through the size-barred cells of the routed layout, at SS and FF on
# the views' extracted parasitics
HARM_DIR := build/dont_use
.PHONY: dont-use-harm
dont-use-harm:
	@mkdir -p $(HARM_DIR)
	@for corner in SS FF; do \
	  HARM_CORNER=$$corner HARM_PATTERNS="$(DONT_USE_PATTERNS)" HARM_DEF=$(ROUTED_DEF) \
	  HARM_SPEF=$(VIEW_DIR)/osnr_monitor_$$corner.spef HARM_SDC=constraints/func.sdc \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/dont_use_harm.tcl > $(HARM_DIR)/harm_$$corner.log 2>&1 \
	    || { tail -5 $(HARM_DIR)/harm_$$corner.log; exit 1; }; \
	  echo "== $$corner"; grep -v "^\[" $(HARM_DIR)/harm_$$corner.log; \
	done

PYTHON_EXE ?= python3
doc/images/boundary.png: build/views/osnr_monitor.gds flow/scripts/boundary_picture.py
	BOUNDARY_GDS=build/views/osnr_monitor.gds BOUNDARY_PNG=$@ $(PYTHON_EXE) flow/scripts/boundary_picture.py

cts: $(RESULTS)/4_cts.odb

# insertion delay and skew over every clock sink, SRAM clock pins included:
# the flow through the clock tree, then the clock tree check on its DEF
# (checks/clock_tree.tcl; the README's figures are check-clock-tree-routed's)
clock-report: cts
	@$(MAKE) --no-print-directory check-clock-tree

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.gds

# netlist, SDC, LEF, and SPEF and Liberty at SS, TT and FF
views: $(VIEW_FILES)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# supply feed points of the sign-off configuration: the bump array of the
# integration notes, each rail at the alignment that gave its largest drop
# (run record of the power grid under the bump array)
BUMP_PITCH ?= 50
BUMP_PAD ?= 16
BUMP_X ?= 48.8
BUMP_X_VSS ?= 46.1
BUMP_Y ?= 48.8

.PHONY: bump-sources
BUMP_CONFIG ?= signoff/osnr_monitor.toml
bump-sources: final
	mkdir -p $(BUILD)/ir
	BUMP_DEF=$(ROUTED_DEF) BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) BUMP_X=$(BUMP_X) BUMP_X_VSS=$(BUMP_X_VSS) \
	  BUMP_Y=$(BUMP_Y) BUMP_OUT=$(BUILD)/ir/sources.toml \
	  openroad -exit -no_init -no_splash -threads 4 flow/scripts/bump_sources.tcl > $(BUILD)/ir/sources.log 2>&1 || (tail -5 $(BUILD)/ir/sources.log; exit 1)
	python3 flow/scripts/set_sources.py $(BUMP_CONFIG) $(BUILD)/ir/sources.toml $(BUMP_CONFIG)

# continuous integration: the function checks of sign-off on the RTL and bench,
# the flow through placement, its equivalence with the RTL, the early
# sign-off run and the floorplan check on the placed design; then the same
# for the 150 GBd grade and for its second spin. The function checks of the
# alarm ECO and the broadcast change, whose patches and benches are frozen
# with their layouts, run in make signoff's whole runs of their
# configurations, which keep CI near 20 minutes
SIGNOFF_CONFIG := signoff/osnr_monitor.toml
ALARM_CONFIG := signoff/osnr_monitor_alarm.toml
FAST_CONFIG := signoff/osnr_monitor_fast.toml
BROADCAST_CONFIG := signoff/osnr_monitor_fast_broadcast.toml
SIGNOFF_THREADS ?= 8
CI_STEPS := ci-function place equiv-place ci-early check-floorplan \
  ci-function-fast fast-place fast-equiv-place ci-early-fast ci-floorplan-fast \
  ci-function-low-power low-power-place low-power-equiv-place ci-early-low-power ci-floorplan-low-power

.PHONY: ci ci-function ci-function-alarm ci-function-fast ci-early ci-early-fast ci-floorplan-fast signoff signoff-whole \
  signoff-eco-whole signoff-fast-whole signoff-broadcast-whole own-checks ci-function-broadcast \
  signoff-low-power-whole ci-function-low-power ci-early-low-power ci-floorplan-low-power

# the project's own checks of what sign-off does not measure, on the built layout
OWN_CHECKS := tools-confined check-floorplan check-pins check-slvt check-layers check-clock-tree-routed \
  check-liberty check-abutment check-views check-reset check-scan chain

# sign-off of the layouts rebuilt from the committed files: the released
# layout's whole sign-off run and own checks, then the alarm ECO's, then the
# 150 GBd grade's, then its broadcast change's; each step's pass or failure
# is counted
signoff:
	@$(MAKE) --no-print-directory all eco-sources fast-sources broadcast-sources low-power-sources || exit 1; \
	passed=0; failed=0; \
	for step in signoff-whole $(OWN_CHECKS) signoff-eco-whole eco-own-checks signoff-fast-whole fast-own-checks \
	  signoff-broadcast-whole broadcast-equiv-final broadcast-own-checks broadcast-slack broadcast-power-table \
	  signoff-low-power-whole low-power-equiv-place low-power-equiv-final low-power-own-checks low-power-ir-alignments \
	  low-power-power-table low-power-mask-bench low-power-survivors; do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# under the release bars: nothing may be open, and the figures must match runs/signoff.csv
signoff-whole: all
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/full -j $(SIGNOFF_THREADS)

# the alarm ECO's configuration, also under the release bars
signoff-eco-whole: all eco-sources
	signoff run $(ALARM_CONFIG) --release --out build/signoff/eco -j $(SIGNOFF_THREADS)

# the 150 GBd grade's configuration, under the release bars
signoff-fast-whole: all fast-sources
	signoff run $(FAST_CONFIG) --release --out build/signoff/fast -j $(SIGNOFF_THREADS)

# the broadcast change's configuration, under the release bars
signoff-broadcast-whole: all broadcast-sources
	signoff run $(BROADCAST_CONFIG) --release --out build/signoff/broadcast -j $(SIGNOFF_THREADS)

# the grade's second spin's configuration, under the release bars
signoff-low-power-whole: all low-power-sources
	signoff run $(LOW_POWER_CONFIG) --release --out build/signoff/low_power -j $(SIGNOFF_THREADS)

own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own-checks: $$step FAILED"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j $(SIGNOFF_THREADS)

# lock, design, bench and mutants on the alarm ECO's patched copy
ci-function-alarm: eco-sources
	signoff run $(ALARM_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_function_alarm -j $(SIGNOFF_THREADS)

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ci_early -j $(SIGNOFF_THREADS)

# lock, design, bench, coverage and mutants on the 150 GBd grade's copy
ci-function-fast: fast-sources
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_fast -j $(SIGNOFF_THREADS)

# lock, design, bench and mutants on the broadcast change's copy
ci-function-broadcast: broadcast-sources
	signoff run $(BROADCAST_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_function_broadcast -j $(SIGNOFF_THREADS)

# the grade's placed layout, early
# lock, design, bench, coverage and mutants on the spin's copy
ci-function-low-power: low-power-sources
	signoff run $(LOW_POWER_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_low_power -j $(SIGNOFF_THREADS)

# the spin's placed layout, early
ci-early-low-power: low-power-place
	signoff run $(LOW_POWER_CONFIG) --early build/low_power/flow/def/3_place.def --out build/signoff/ci_early_low_power -j $(SIGNOFF_THREADS)

# the spin's floorplan and scan items and its starting utilization on its
# placed layout
ci-floorplan-low-power: low-power-sources
	@$(MAKE) --no-print-directory low-power-check-floorplan

ci-early-fast: fast-place
	signoff run $(FAST_CONFIG) --early build/fast/flow/def/3_place.def --out build/signoff/ci_early_fast -j $(SIGNOFF_THREADS)

# the grade's floorplan and scan items on its placed layout, spare cells in
# it; its starting utilisation (52.68%, a listed miss) is judged by make
# signoff's own checks, not here
ci-floorplan-fast: fast-sources
	@$(MAKE) --no-print-directory fast-check-floorplan FLOORPLAN_ITEMS="floorplan scan"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the integration notes' pin table, from the routed layout
.PHONY: pin-table
pin-table: final
	PIN_TABLE_LEFS="$(PICTURE_LEFS)" PIN_TABLE_DEF=$(ROUTED_DEF) PIN_TABLE_OUT=doc/pin_table.rst \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/pin_table.tcl > build/pin_table.log 2>&1 || (tail -5 build/pin_table.log; exit 1)
	tail -1 build/pin_table.log

# the clock tree's levels and its insertion split into trunk, tree and leaf
# stage, at SS on the views' extracted parasitics without derates, and the
# netlist area that the outline is sized from
.PHONY: clock-split
CLOCK_SPLIT_DIR := build/clock_split
clock-split: $(VIEW_DIR)/osnr_monitor_SS.lib $(NETLIST)
	@mkdir -p $(CLOCK_SPLIT_DIR)
	SPLIT_DEF=$(ROUTED_DEF) SPLIT_SPEF=$(VIEW_DIR)/osnr_monitor_SS.spef SPLIT_SDC=constraints/func.sdc \
	  SPLIT_NETLIST=$(NETLIST) SPLIT_REPORT=$(CLOCK_SPLIT_DIR)/report.txt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/clock_split.tcl > $(CLOCK_SPLIT_DIR)/clock_split.log 2>&1 \
	  || { tail -5 $(CLOCK_SPLIT_DIR)/clock_split.log; exit 1; }
	cat $(CLOCK_SPLIT_DIR)/report.txt

# the five worst setup paths at SS and hold paths at FF in operation, timed
# again on sign-off's extracted parasitics with each wire split from its cell
.PHONY: worst-paths
PATHS_DIR := build/paths
worst-paths: final
	@mkdir -p $(PATHS_DIR)
	for run in "SS max" "FF min"; do set -- $$run; \
	  PATHS_CORNER=$$1 PATHS_CHECK=$$2 PATHS_DEF=$(ROUTED_DEF) PATHS_SPEF=build/signoff/full/parasitics/$$1.spef \
	  PATHS_SDC=constraints/func.sdc PATHS_REPORT=$(PATHS_DIR)/$$2_$$1.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/worst_paths.tcl > $(PATHS_DIR)/$$2_$$1.log 2>&1 \
	    || { tail -5 $(PATHS_DIR)/$$2_$$1.log; exit 1; }; \
	  tail -1 $(PATHS_DIR)/$$2_$$1.log; \
	done
	python3 flow/scripts/path_summary.py $(PATHS_DIR)/max_SS.rpt $(PATHS_DIR)/min_FF.rpt | tee $(PATHS_DIR)/summary.txt

# the alarm ECO's testbench runs, on the patched copy
ALARM_RUNS = $(BENCH_RUNS) test=alarms test=alarm_reset test=alarm_meet
ECO_SIM = SIM_SOURCES=$(ECO_SOURCES) SIM_DIR=$(ECO_BUILD)/sim BENCH_RUNS="$(ALARM_RUNS)"

.PHONY: eco-bench eco-bench-4state
eco-bench eco-bench-4state: eco-sources
	@$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_SIM)


# setup slack at SS by unit, in the functional mode: on the placed layout
# with estimated parasitics and ideal clocks (unit-slack), and on the routed
# layout with the views' extracted SS parasitics and the built clock tree
# (unit-slack-routed); make fast-unit-slack and so on for the grade
UNIT_SLACK_DIR = $(BUILD)/unit_slack
UNIT_SLACK_SDC ?= $(FUNC_SDC)
.PHONY: unit-slack unit-slack-routed
unit-slack unit-slack-routed:
	@mkdir -p $(UNIT_SLACK_DIR)
	$(if $(filter unit-slack-routed,$@),UNIT_DEF=$(ROUTED_DEF) UNIT_SPEF=$(VIEW_DIR)/osnr_monitor_SS.spef UNIT_PROPAGATED=1,UNIT_DEF=$(PLACED_DEF)) \
	UNIT_SDC=$(UNIT_SLACK_SDC) UNIT_PATHS=$(UNIT_SLACK_DIR)/$@_paths.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/unit_slack.tcl > $(UNIT_SLACK_DIR)/$@.log 2>&1 \
	  || { tail -5 $(UNIT_SLACK_DIR)/$@.log; exit 1; }
	@sed -n '/^unit slack:/,$$p' $(UNIT_SLACK_DIR)/$@.log | tee $(UNIT_SLACK_DIR)/$@.txt

# hold buffers of the routed layout by the pin they drive and the stage that
# added them, clock arrivals across each scan link and at each SRAM, and the
# hold slack at FF of the flow's placement estimate against extracted wires;
# make fast-hold-report for the grade. The route stage's DEF before the
# routed repair (5_2_route.def) is absent from a layout built without that
# repair, and the report then counts the two stages together.
HOLD_DIR ?= $(BUILD)/hold
HOLD_DEFS ?= $(LAYOUT_DEFS)
HOLD_CTS_DEF ?= $(HOLD_DEFS)/4_cts.def
HOLD_ROUTE_DEF ?= $(HOLD_DEFS)/5_2_route.def
HOLD_FINAL_DEF ?= $(HOLD_DEFS)/6_final.def
HOLD_SPEF ?= $(VIEW_DIR)/osnr_monitor_FF.spef
HOLD_SS_SPEF ?= $(VIEW_DIR)/osnr_monitor_SS.spef
HOLD_SDC ?= $(FUNC_SDC)
.PHONY: hold-report
hold-report:
	@mkdir -p $(HOLD_DIR)
	@for run in "FF $(HOLD_SPEF)" "SS $(HOLD_SS_SPEF)"; do set -- $$run; \
	  HOLD_CORNER=$$1 HOLD_SPEF=$$2 HOLD_FINAL_DEF=$(HOLD_FINAL_DEF) HOLD_CTS_DEF=$(HOLD_CTS_DEF) \
	  HOLD_ROUTE_DEF=$(HOLD_ROUTE_DEF) HOLD_SDC=$(HOLD_SDC) HOLD_OUT=$(HOLD_DIR) \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/hold_report.tcl > $(HOLD_DIR)/$$1.log 2>&1 \
	    || { tail -5 $(HOLD_DIR)/$$1.log; exit 1; }; \
	done
	python3 flow/scripts/hold_summary.py $(HOLD_DIR)
