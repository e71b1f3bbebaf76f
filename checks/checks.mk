# layouts from the flow, one DEF a stage
FLOW_RESULTS ?= build/flow/results
PLACED_DEF ?= $(FLOW_RESULTS)/3_3_place_gp.def
CTS_DEF ?= $(FLOW_RESULTS)/4_1_cts.def
ROUTED_DEF ?= $(FLOW_RESULTS)/6_final.def
FLOW_SETTINGS ?= flow/config.mk

CHECK_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

.PHONY: check-floorplan check-pins

$(CHECK_OUT):
	mkdir -p $@

check-floorplan: | $(CHECK_OUT)
	CHECK_DEF=$(PLACED_DEF) FLOW_SETTINGS="$(FLOW_SETTINGS)" CHAIN_REPORT=$(CHECK_OUT)/chains.txt \
	  $(CHECK_OPENROAD) checks/floorplan.tcl

check-pins:
	CHECK_DEF=$(ROUTED_DEF) $(CHECK_OPENROAD) checks/pins.tcl
