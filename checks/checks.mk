# layouts from the flow, one DEF a stage
LAYOUT_DEFS ?= build/flow/def
PLACED_DEF ?= $(LAYOUT_DEFS)/3_place.def
CTS_DEF ?= $(LAYOUT_DEFS)/4_cts.def
ROUTED_DEF ?= $(LAYOUT_DEFS)/6_final.def
FLOW_SETTINGS ?= flow/config.mk

CHECK_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

.PHONY: check-floorplan check-pins check-slvt check-layers check-clock-tree check-clock-tree-routed check-liberty check-abutment

$(CHECK_OUT):
	mkdir -p $@

# the item groups that FLOORPLAN_ITEMS names, every one by default: start
# (the synthesized netlist's utilisation of the floorplan stage's core),
# floorplan (outline to routing layers, on the placed layout) and scan
# (flip-flops, chains and scan enable)
FLOORPLAN_ITEMS ?= start floorplan scan
FLOORPLAN_DEF ?= $(LAYOUT_DEFS)/2_floorplan.def
START_NETLIST ?= $(NETLIST)

check-floorplan: | $(CHECK_OUT)
	@status=0; \
	$(if $(filter start,$(FLOORPLAN_ITEMS)),CHECK_DEF=$(FLOORPLAN_DEF) CHECK_NETLIST=$(START_NETLIST) CHECK_ITEMS=start \
	  $(CHECK_OPENROAD) checks/floorplan.tcl || status=1;) \
	$(if $(filter-out start,$(FLOORPLAN_ITEMS)),CHECK_DEF=$(PLACED_DEF) CHECK_ITEMS="$(filter-out start,$(FLOORPLAN_ITEMS))" \
	  FLOW_SETTINGS="$(FLOW_SETTINGS)" CHAIN_REPORT=$(CHECK_OUT)/chains.txt $(CHECK_OPENROAD) checks/floorplan.tcl || status=1;) \
	exit $$status

# with PIN_REFERENCE_DEF, every pin is also compared with that layout's
PIN_REFERENCE_DEF ?=
check-pins:
	@status=0; \
	CHECK_DEF=$(ROUTED_DEF) $(CHECK_OPENROAD) checks/pins.tcl || status=1; \
	$(if $(PIN_REFERENCE_DEF),python3 checks/pin_compare.py --reference $(PIN_REFERENCE_DEF) --layout $(ROUTED_DEF) || status=1;) \
	exit $$status

check-slvt:
	CHECK_DEF=$(ROUTED_DEF) $(CHECK_OPENROAD) checks/slvt_share.tcl

check-layers:
	CHECK_DEF=$(ROUTED_DEF) $(CHECK_OPENROAD) checks/layers.tcl

# spare cell groups on the routed layout; SPARE_GROUPS is the grade's planned
# count, and the report lists every spare and the groups within reach of each unit
SPARES_DEF ?= $(ROUTED_DEF)
SPARE_GROUPS ?=
# a metal-only change's table of the spares it uses (gate, type, spare, group,
# anchor, distance_um): those spares are held to their use, the rest to the plan
SPARE_ASSIGNMENT ?=
.PHONY: check-spares spares-report

check-spares:
	CHECK_DEF=$(SPARES_DEF) SPARE_GROUPS=$(SPARE_GROUPS) SPARE_ASSIGNMENT=$(SPARE_ASSIGNMENT) FLOW_SETTINGS="$(FLOW_SETTINGS)" \
	  $(CHECK_OPENROAD) checks/spares.tcl

spares-report:
	@mkdir -p $(BUILD)/spares
	CHECK_DEF=$(SPARES_DEF) FLOW_SETTINGS="$(FLOW_SETTINGS)" SPARE_REPORT=$(BUILD)/spares/spares.txt SPARE_ASSIGNMENT=$(SPARE_ASSIGNMENT) \
	  $(CHECK_OPENROAD) checks/spares.tcl > $(BUILD)/spares/spares.log 2>&1 || { tail -5 $(BUILD)/spares/spares.log; exit 1; }
	@grep -v "^\[" $(BUILD)/spares/spares.log | sed -n '/^groups within/,$$p'

# the clock tree (checks/clock_tree.tcl, also behind make clock-report) after
# clock tree synthesis, with placement parasitics unless CLOCK_SPEF names extracted ones
FUNC_SDC ?= constraints/func.sdc
CLOCK_SPEF ?=

# flip-flops added after the release (patterns such as u_cfg.alarm*), each
# reported with its leaf and judged ungated, and how many there must be
CLOCK_NEW_SINKS ?=
CLOCK_NEW_SINK_COUNT ?=
CLOCK_NEW_ENV = $(if $(CLOCK_NEW_SINKS),CHECK_NEW_SINKS="$(CLOCK_NEW_SINKS)" CHECK_NEW_SINK_COUNT=$(CLOCK_NEW_SINK_COUNT) )

check-clock-tree:
	CHECK_DEF=$(CTS_DEF) CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(CLOCK_SPEF) $(CLOCK_NEW_ENV)$(CHECK_OPENROAD) checks/clock_tree.tcl

# the same on the routed layout with its extracted SS parasitics: the README's figures
check-clock-tree-routed:
	CHECK_DEF=$(ROUTED_DEF) CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(VIEWS)/osnr_monitor_SS.spef $(CLOCK_NEW_ENV)$(CHECK_OPENROAD) checks/clock_tree.tcl

# hand-off views: Liberty and SPEF at each corner, and the netlist
VIEWS ?= build/views
VIEW_NETLIST ?= $(VIEWS)/osnr_monitor.v

# LIBERTY_JUDGE=ports judges the port arcs alone and reports the clock pin's figures
LIBERTY_JUDGE ?= all

# LIBERTY_MODE=shift compares the scan shift models (osnr_monitor_shift_SS.lib
# and so on) under the shift SDC view, on the same SPEF
LIBERTY_MODE ?= func
LIBERTY_STEM = osnr_monitor_$(if $(filter func,$(LIBERTY_MODE)),,$(LIBERTY_MODE)_)
LIBERTY_WORK = $(CHECK_OUT)/liberty$(if $(filter func,$(LIBERTY_MODE)),,_$(LIBERTY_MODE))

check-liberty: | $(CHECK_OUT)
	python3 checks/liberty_vs_layout.py --judge $(LIBERTY_JUDGE) --netlist $(VIEW_NETLIST) --sdc $(VIEWS)/osnr_monitor_$(LIBERTY_MODE).sdc --work $(LIBERTY_WORK) \
	  $(foreach corner,ss tt ff,--lib-$(corner) $(VIEWS)/$(LIBERTY_STEM)$(shell echo $(corner) | tr a-z A-Z).lib \
	  --spef-$(corner) $(VIEWS)/osnr_monitor_$(shell echo $(corner) | tr a-z A-Z).spef)

# at the released period unless a grade sets its own (ps)
ABUTMENT_PERIOD ?=
check-abutment: | $(CHECK_OUT)
	mkdir -p $(CHECK_OUT)/abutment
	status=0; for corner in SS FF; do \
	  CHECK_CORNER=$$corner CHECK_LIBERTY=$(VIEWS)/osnr_monitor_$$corner.lib CHECK_WORK=$(CHECK_OUT)/abutment CHECK_PERIOD=$(ABUTMENT_PERIOD) \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/abutment.tcl > $(CHECK_OUT)/abutment/$$corner.log 2>&1 || status=1; \
	  grep -E "^(  pass|  FAIL|PASS|FAIL)" $(CHECK_OUT)/abutment/$$corner.log || { tail -5 $(CHECK_OUT)/abutment/$$corner.log; status=1; }; \
	done; exit $$status

# cell models for gate simulation: the platform ships RVT only, so LVT and SLVT are renamed copies
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS_RVT = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS = $(CELL_MODELS_RVT) $(CHECK_OUT)/cells/asap7_lvt.v $(CHECK_OUT)/cells/asap7_slvt.v
ICG_MODEL = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: cell-models
cell-models: $(CELL_MODELS)

$(CHECK_OUT)/cells/asap7_lvt.v: $(CELL_MODELS_RVT)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(CHECK_OUT)/cells/asap7_slvt.v: $(CELL_MODELS_RVT)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

# every hand-off view read back in a session of its own, or only the sessions
# that VIEW_SESSIONS names (gds, lef, spef-SS, liberty-TT, liberty-shift-TT,
# sdc-func and the like); VIEW_LIBERTY_MODES="func shift" adds the shift models
VIEW_SESSIONS ?=
VIEW_LIBERTY_MODES ?= func

.PHONY: check-views
check-views: | $(CHECK_OUT)
	python3 checks/views.py check --views $(VIEWS) --work $(CHECK_OUT)/views --settings "$(FLOW_SETTINGS)" \
	  --jobs $(CHECK_THREADS) --liberty-modes $(VIEW_LIBERTY_MODES) $(if $(VIEW_SESSIONS),--only $(VIEW_SESSIONS))
