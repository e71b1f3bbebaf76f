# tool commands and stage rules live in tools/
include tools/flow.mk
-include tools/sim.mk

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
