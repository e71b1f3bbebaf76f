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

.PHONY: synth synth-units floorplan place picture cts clock-report route final gds views clean

synth: $(NETLIST)

# cells by unit against the plan
synth-units: $(UNIT_COUNT)

floorplan: $(RESULTS)/2_floorplan.odb

# through global placement and detailed placement, as in CI
place: $(RESULTS)/3_place.odb

# the placed design's picture for the documents
picture: doc/images/placed.png

cts: $(RESULTS)/4_cts.odb

# insertion delay and skew over every clock sink, SRAM clock pins included
clock-report: $(FLOW_DIR)/clock_$(CLOCK_REPORT_STAGE).txt

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.gds

# netlist, SDC, LEF, and SPEF and Liberty at SS, TT and FF
views: $(VIEW_FILES)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# continuous integration: the function checks of sign-off on the RTL and bench,
# the flow through placement, its equivalence with the RTL, the early sign-off
# run and the floorplan check on the placed design
SIGNOFF_CONFIG := signoff/osnr_monitor.toml
SIGNOFF_THREADS ?= 8
CI_STEPS := ci-function place equiv-place ci-early check-floorplan

.PHONY: ci ci-function ci-early signoff

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j $(SIGNOFF_THREADS)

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
