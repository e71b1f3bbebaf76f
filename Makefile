# tool commands and stage rules live in tools/
include tools/flow.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk

# the layout checks read the DEF of each stage
PLACED_DEF := $(DEF_DIR)/3_place.def
CTS_DEF := $(DEF_DIR)/4_cts.def
ROUTED_DEF := $(DEF_DIR)/6_final.def
-include checks/checks.mk

# the ECO's patched copy of the sources
-include eco/eco.mk

.DEFAULT_GOAL := all
.PHONY: all synth synth-units floorplan place picture cts clock-report route final gds views clean

# every result from the committed files: the streamed layout and the views
all: gds views

synth: $(NETLIST)

# cells by unit against the plan
synth-units: $(UNIT_COUNT)

floorplan: $(RESULTS)/2_floorplan.odb

# through global placement and detailed placement, as in CI
place: $(RESULTS)/3_place.odb

# the placed design's picture for the documents, and the shared edge of two abutted copies
picture: doc/images/placed.png doc/images/boundary.png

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
bump-sources: final
	mkdir -p build/ir
	BUMP_DEF=$(ROUTED_DEF) BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) BUMP_X=$(BUMP_X) BUMP_X_VSS=$(BUMP_X_VSS) \
	  BUMP_Y=$(BUMP_Y) BUMP_OUT=build/ir/sources.toml \
	  openroad -exit -no_init -no_splash -threads 4 flow/scripts/bump_sources.tcl > build/ir/sources.log 2>&1 || (tail -5 build/ir/sources.log; exit 1)
	python3 flow/scripts/set_sources.py signoff/osnr_monitor.toml build/ir/sources.toml signoff/osnr_monitor.toml

# continuous integration: the function checks of sign-off on the RTL and bench,
# and on the alarm ECO's patched copy, the flow through placement, its
# equivalence with the RTL, the early sign-off run and the floorplan check on
# the placed design
SIGNOFF_CONFIG := signoff/osnr_monitor.toml
ALARM_CONFIG := signoff/osnr_monitor_alarm.toml
SIGNOFF_THREADS ?= 8
CI_STEPS := ci-function ci-function-alarm place equiv-place ci-early check-floorplan

.PHONY: ci ci-function ci-function-alarm ci-early signoff signoff-whole own-checks

# the project's own checks of what sign-off does not measure, on the built layout
OWN_CHECKS := check-floorplan check-pins check-slvt check-layers check-clock-tree-routed \
  check-liberty check-abutment check-views check-reset check-scan chain

# sign-off of the layout rebuilt from the committed files: the whole sign-off
# run, then every own check; each step's pass or failure is counted
signoff:
	@$(MAKE) --no-print-directory all || exit 1; \
	passed=0; failed=0; \
	for step in signoff-whole $(OWN_CHECKS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# under the release bars: nothing may be open, and the figures must match runs/signoff.csv
signoff-whole: all
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/full -j $(SIGNOFF_THREADS)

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

# the alarm ECO's testbench runs and reset check, on the patched copy
ALARM_RUNS = $(BENCH_RUNS) test=alarms test=alarm_reset test=alarm_meet
ECO_SIM = SIM_SOURCES=$(ECO_SOURCES) SIM_DIR=$(ECO_BUILD)/sim BENCH_RUNS="$(ALARM_RUNS)"

.PHONY: eco-bench eco-bench-4state eco-check-reset-rtl
eco-bench eco-bench-4state: eco-sources
	@$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_SIM)

eco-check-reset-rtl: eco-sources
	@$(MAKE) --no-print-directory check-reset-rtl SIM_SOURCES=$(ECO_SOURCES) CHECK_OUT=$(ECO_BUILD)/checks
