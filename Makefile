# tool commands and stage rules live in tools/
include tools/flow.mk
-include tools/sim.mk

.PHONY: synth floorplan place cts route final gds views clean

synth: $(NETLIST)

floorplan: $(RESULTS)/2_floorplan.odb

# through global placement and detailed placement, as in CI
place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.gds

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
