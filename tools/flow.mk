# synthesis with gatesyn, placement and routing with laypnr through the ORFS makefile

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad
NUM_CORES ?= 8

# the released layout by default; GRADE names a folder whose grade.mk sets a
# grade's build folder, flow configuration, constraints and sources (fast/
# for the 150 GBd grade), and every rule below then builds that grade
GRADE :=
BUILD := build
FLOW_CONFIG := flow/config.mk
SDC_DIR := constraints
SYNTH_ROOT :=
ifneq ($(GRADE),)
include $(GRADE)/grade.mk
endif

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
DEF_DIR := $(FLOW_DIR)/def
RESULTS := $(FLOW_DIR)/results/asap7/osnr_monitor/base
NETLIST := $(SYNTH_DIR)/osnr_monitor.v
# the file list names its sources from the root that holds it: the
# repository, or a grade's patched copy (SYNTH_ROOT), where synthesis runs
RTL_LIST := $(if $(SYNTH_ROOT),$(SYNTH_ROOT)/)rtl/files.f
RTL_FILES = $(addprefix $(if $(SYNTH_ROOT),$(SYNTH_ROOT)/),$(shell sed -e 's://.*::' $(RTL_LIST)))
synth_in = $(if $(SYNTH_ROOT),cd $(SYNTH_ROOT) && )
synth_path = $(if $(SYNTH_ROOT),$(abspath $(1)),$(1))
# a grade's constraints source the released ones, which synthesis may then read
SYNTH_SDC_DIRS_ENV = $(if $(filter-out constraints,$(SDC_DIR)),SYNTH_SDC_DIRS=$(abspath constraints) )

# slow corner libraries for synthesis, LVT and RVT, the SRAM views last
LIB_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_FILES := $(foreach vt,L R,\
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(LIB_NLDM)/fakeram_256x64.lib $(LIB_NLDM)/fakeram7_128x64.lib

# the platform's own bars, scan flip-flops (swapped in after the floorplan) and
# every flip-flop that has no SDFHx1 twin
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*

# the folder of the port-budget helper that the constraints source
SIGNOFF_SDC_DIR := $(shell sed -n 's:^source \(.*\)/sdc.tcl$$:\1:p' constraints/ports.sdc)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE) DFFHQx4*" \
  CLOCK_TRUNK_LAYERS_TCL=$(abspath tools/clock_trunk_layers.tcl)

# a stage is redone when the sum over its inputs' contents changes, or the
# settings in effect for it: synthesis counts its thread count, the
# floorplan the flow's command (threads and don't-use list among them), and
# each stage the flow settings set on make's command line that it is the
# first to read (STAGE_SETTINGS_*, every other one from synthesis on). Flow
# settings are the variables that the flow configuration exports and those
# of FLOW_SETTINGS_EXTRA, which the flow reads with defaults of its own; a
# grade's repair stage counts its margins. Other variables of the command
# line (check folders, thread counts of checks and proofs) are not flow
# settings. Of the environment, a stage counts the settings of
# FLOW_SETTINGS_EXTRA, since the flow's defaults give way to it; the
# configuration sets its own variables with export =, which the environment
# does not override.
FLOW_SETTINGS_EXTRA := CORE_UTILIZATION SETUP_SLACK_MARGIN TNS_END_PERCENT GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT SKIP_INCREMENTAL_REPAIR \
  DETAILED_ROUTE_ARGS ROUTING_LAYER_ADJUSTMENT OR_SEED
FLOW_SETTING_NAMES := $(sort $(FLOW_SETTINGS_EXTRA) \
  $(shell sed -n 's/^export  *\([A-Z0-9_]*\) *[:?]*=.*/\1/p' flow/config.mk $(FLOW_CONFIG)))
STAGE_SETTINGS_floorplan := SPARE_CELLS SPARE_PITCH SPARE_FLAVOUR
STAGE_SETTINGS_place := PLACE_DENSITY POST_GLOBAL_PLACE_TCL SCAN_CHAINS SCAN_OUT_ENABLE POST_DETAIL_PLACE_TCL \
  GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT
STAGE_SETTINGS_cts := SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL CLOCK_TRUNK_CELL CLOCK_MAX_SKEW POST_CTS_TCL HOLD_SLACK_MARGIN SCAN_REORDER
STAGE_SETTINGS_route := MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_INCREMENTAL_REPAIR DETAILED_ROUTE_ARGS ROUTING_LAYER_ADJUSTMENT
STAGE_SETTINGS_final := PRE_FINAL_REPORT_TCL
STAGE_SETTINGS_LATER := $(foreach stage,floorplan place cts route final,$(STAGE_SETTINGS_$(stage)))
flow_overrides = $(filter $(addsuffix =%,$(1)),$(MAKEOVERRIDES)) \
  $(foreach name,$(filter $(FLOW_SETTINGS_EXTRA),$(1)),$(if $(filter environment,$(origin $(name))),$(name)=$($(name))))
stage_settings = $(strip \
  $(if $(filter synth,$(1)),threads $(NUM_CORES) $(call flow_overrides,$(filter-out $(STAGE_SETTINGS_LATER),$(FLOW_SETTING_NAMES)))) \
  $(if $(filter floorplan,$(1)),$(subst $(abspath .)/,,$(FLOW_MAKE))) \
  $(if $(and $(filter route,$(1)),$(ROUTE_REPAIR)),repair margins $(ROUTE_REPAIR_SETUP_MARGIN) $(ROUTE_REPAIR_HOLD_MARGIN)) \
  $(call flow_overrides,$(STAGE_SETTINGS_$(1))))

define content_stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ md5sum $(2); printf 'settings: %s\n' '$(call stage_settings,$(1))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

LAYOUT_SDC := constraints/clocks.sdc constraints/ports.sdc $(SDC_DIR)/layout.sdc
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,outline.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl post_pdn.tcl spare_cells.tcl floorplan_check.tcl upper_metal_rc.tcl write_def.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl place_check.tcl)
CTS_SCRIPTS := $(addprefix flow/scripts/,clock_trunk.tcl post_cts.tcl scan_reorder.tcl) tools/clock_trunk_layers.tcl
# a grade adds its own files to a stage's inputs (GRADE_INPUTS_*)
$(eval $(call content_stamp,synth,$(RTL_LIST) $(RTL_FILES) $(LAYOUT_SDC) tools/synth.tcl tools/flow.mk $(GRADE_INPUTS_synth)))
$(eval $(call content_stamp,floorplan,$(STAMPS)/synth.md5 $(NETLIST) $(LAYOUT_SDC) $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS) tools/flow.mk $(GRADE_INPUTS_floorplan)))
$(eval $(call content_stamp,place,$(STAMPS)/floorplan.md5 $(PLACE_SCRIPTS) $(GRADE_INPUTS_place)))
$(eval $(call content_stamp,cts,$(STAMPS)/place.md5 $(CTS_SCRIPTS) $(GRADE_INPUTS_cts)))
$(eval $(call content_stamp,route,$(STAMPS)/cts.md5 $(GRADE_INPUTS_route)))
$(eval $(call content_stamp,final,$(STAMPS)/route.md5 $(GRADE_INPUTS_final)))

.PHONY: FORCE
FORCE:

# synthesis; the netlist keeps its date when its content stays
$(NETLIST): $(SYNTH_DIR)/synth.done
	@true

$(SYNTH_DIR)/synth.done: $(STAMPS)/synth.md5
	@rm -rf $(SYNTH_DIR)/new && mkdir -p $(SYNTH_DIR)/new
	$(synth_in)SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(call synth_path,$(SDC_DIR)/layout.sdc) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_SDC_DIRS_ENV)$(GATESYN) $(call synth_path,tools/synth.tcl) $(call synth_path,$(SYNTH_DIR)/new) $(if $(SYNTH_ROOT),rtl/files.f,$(RTL_LIST)) \
	  > $(call synth_path,$(SYNTH_DIR)/synth.log) 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(SYNTH_DIR)/synth.log
	@! grep "SDC-002" $(SYNTH_DIR)/synth.log || { echo "synthesis: a constraint was not read"; exit 1; }
	mv $(SYNTH_DIR)/new/osnr_monitor.registers.tsv $(SYNTH_DIR)/
	rm -rf $(SYNTH_DIR)/stages && mv $(SYNTH_DIR)/new/stages $(SYNTH_DIR)/stages
	if cmp -s $(SYNTH_DIR)/new/osnr_monitor.v $(NETLIST); then rm $(SYNTH_DIR)/new/osnr_monitor.v; else mv $(SYNTH_DIR)/new/osnr_monitor.v $(NETLIST); fi
	touch $@

# layout stages, each leaving its database and a DEF of it
define write_def
	ODB=$(abspath $(RESULTS)/$(1).odb) DEF=$(abspath $(DEF_DIR)/$(1).def) \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) flow/scripts/write_def.tcl > $(FLOW_DIR)/logs/$(1)_def.log 2>&1
endef

# a grade made by a change of an existing layout (ECO_LAYOUT = 1 in its
# grade.mk) has its layout rules in tools/broadcast.mk instead
ifeq ($(ECO_LAYOUT),)
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(RESULTS) $(DEF_DIR) $(FLOW_DIR)/logs
	cp -p $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(SDC_DIR)/layout.sdc)' > $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	$(call write_def,2_floorplan)

$(RESULTS)/3_place.odb: $(STAMPS)/place.md5 | $(RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place
	$(call write_def,3_place)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.md5 | $(RESULTS)/3_place.odb
	$(FLOW_MAKE) do-cts
	$(call write_def,4_cts)

$(RESULTS)/5_route.odb: $(STAMPS)/route.md5 | $(RESULTS)/4_cts.odb
	$(FLOW_MAKE) do-route
	$(if $(ROUTE_REPAIR),$(route_repair))
	$(call write_def,5_route)

$(RESULTS)/6_final.odb: $(STAMPS)/final.md5 | $(RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish
	$(call write_def,6_final)
endif

# a grade's repair stage on the routed database (ROUTE_REPAIR = 1 in its
# grade.mk), in the route stage's recipe after the flow's route: the route
# before fill (its DEF kept as 5_2_route.def) repaired to the margins of
# ROUTE_REPAIR_SETUP_MARGIN and ROUTE_REPAIR_HOLD_MARGIN (ps) on extracted
# wires, filled, and written as the 5_route.odb that the final stage reads
ROUTE_FILL_CELLS = $(shell $(FLOW_MAKE) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')
define route_repair
	@mkdir -p $(FLOW_DIR)/repair
	$(call write_def,5_2_route)
	REPAIR_INPUT_ODB=$(RESULTS)/5_2_route.odb REPAIR_ODB=$(RESULTS)/5_4_repair.odb REPAIR_WORK=$(FLOW_DIR)/repair \
	REPAIR_SLOW_LIBS="$(call view_libs,SS)" REPAIR_FAST_LIBS="$(call view_libs,FF)" REPAIR_SDC=$(SDC_DIR)/layout.sdc \
	REPAIR_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl REPAIR_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	REPAIR_DONT_USE="$(PLATFORM_DONT_USE) DFFHQx4*" REPAIR_SIGNAL_LAYERS=M2-M6 REPAIR_CLOCK_LAYERS=M4-M6 \
	REPAIR_SETUP_MARGIN=$(ROUTE_REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(ROUTE_REPAIR_HOLD_MARGIN) \
	REPAIR_FILL_CELLS="$(ROUTE_FILL_CELLS)" \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) flow/scripts/route_repair.tcl > $(FLOW_DIR)/logs/5_4_repair.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/5_4_repair.log; exit 1)
	grep -E "^(before|after) repair|^worst slack|^tns|^route repair" $(FLOW_DIR)/logs/5_4_repair.log
	cp $(RESULTS)/5_4_repair.odb $(RESULTS)/5_route.odb
endef

ifeq ($(ECO_LAYOUT),)
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(FLOW_MAKE) do-gds
endif

# cells by unit, from a run that keeps the module borders but optimises over them
UNIT_COUNT := $(SYNTH_DIR)/units.txt
$(UNIT_COUNT): $(STAMPS)/synth.md5
	@mkdir -p $(SYNTH_DIR)/units
	$(synth_in)SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(call synth_path,$(SDC_DIR)/layout.sdc) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_SDC_DIRS_ENV)$(GATESYN) $(call synth_path,tools/synth.tcl) $(call synth_path,$(SYNTH_DIR)/units) $(if $(SYNTH_ROOT),rtl/files.f,$(RTL_LIST)) units \
	  > $(call synth_path,$(SYNTH_DIR)/units/synth.log) 2>&1 || (tail -20 $(SYNTH_DIR)/units/synth.log; exit 1)
	awk -f flow/scripts/unit_cells.awk $(SYNTH_DIR)/units/osnr_monitor.units.v > $@
	cat $@

# picture of the placed design, drawn by openroad from the DEF
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_128x64.lef
doc/images/placed.png: $(RESULTS)/3_place.odb flow/scripts/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(DEF_DIR)/3_place.def PICTURE_PNG=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads 4 flow/scripts/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# picture of the routed design, from the final DEF
picture: doc/images/routed.png
doc/images/routed.png: $(RESULTS)/6_final.odb flow/scripts/routed_picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads 4 flow/scripts/routed_picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1

# hand-off views: netlist and LEF once, SPEF and Liberty at each corner, each
# corner in a session of its own, and the SDC of each mode
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_LEFS = $(PICTURE_LEFS)
view_libs = $(filter-out %_FAKE.lib %_250407.lib.gz,$(wildcard $(LIB_NLDM)/asap7sc7p5t_*_[LRS]*VT_$(1)_*)) \
  $(LIB_NLDM)/fakeram_256x64.lib $(LIB_NLDM)/fakeram7_128x64.lib
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/osnr_monitor_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/osnr_monitor_$(mode).sdc) \
  $(VIEW_DIR)/osnr_monitor.lef $(VIEW_DIR)/osnr_monitor.gds

# the timing models come from a copy of the constraints without the ports'
# driving cell, whose delay would otherwise count into every arc; a grade's
# own constraints are copied over the released ones of the same name
VIEW_SDC_DIR := $(VIEW_DIR)/sdc
GRADE_SDC_FILES := $(if $(filter-out constraints,$(SDC_DIR)),$(wildcard $(SDC_DIR)/*.sdc))
$(VIEW_SDC_DIR)/func.sdc: $(wildcard constraints/*.sdc) $(GRADE_SDC_FILES)
	@mkdir -p $(VIEW_SDC_DIR)
	for file in constraints/*.sdc $(GRADE_SDC_FILES); do sed '/^set_driving_cell/d' $$file > $(VIEW_SDC_DIR)/$$(basename $$file); done
	! grep -l set_driving_cell $(VIEW_SDC_DIR)/*.sdc

$(VIEW_DIR)/osnr_monitor_%.lib: $(RESULTS)/6_final.odb flow/scripts/views.tcl $(VIEW_SDC_DIR)/func.sdc
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(call view_libs,$*)" \
	VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc \
	VIEW_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) flow/scripts/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 || (tail -20 $(VIEW_DIR)/views_$*.log; exit 1)
	grep "^worst slack" $(VIEW_DIR)/views_$*.log

# a grade's scan shift models beside its functional views (SHIFT_VIEWS = 1 in
# its grade.mk), each corner in a session of its own, on the SPEF that the
# functional session of that corner extracted, from the grade's shift SDC
ifneq ($(SHIFT_VIEWS),)
VIEW_FILES += $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/osnr_monitor_shift_$(corner).lib)
$(VIEW_DIR)/osnr_monitor_shift_%.lib: $(VIEW_DIR)/osnr_monitor_%.lib flow/scripts/views.tcl $(VIEW_SDC_DIR)/func.sdc
	VIEW_MODE=shift VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(call view_libs,$*)" \
	VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SDC=$(VIEW_SDC_DIR)/shift.sdc \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) flow/scripts/views.tcl > $(VIEW_DIR)/views_shift_$*.log 2>&1 || (tail -20 $(VIEW_DIR)/views_shift_$*.log; exit 1)
	grep "^worst slack" $(VIEW_DIR)/views_shift_$*.log
endif

# the abstract for abutment and routes over the block, from the two that the SS session writes
$(VIEW_DIR)/osnr_monitor.lef: $(VIEW_DIR)/osnr_monitor_SS.lib flow/scripts/abstract_obs.py
	python3 flow/scripts/abstract_obs.py $(VIEW_DIR)/abstract/blanket.lef $(VIEW_DIR)/abstract/detail.lef \
	  $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $@

$(VIEW_DIR)/osnr_monitor.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# each mode's constraints as read on the routed layout at SS, port budgets
# resolved against the built tree
$(VIEW_DIR)/osnr_monitor_%.sdc: $(RESULTS)/6_final.odb flow/scripts/view_sdc.tcl $(wildcard constraints/*.sdc) $(GRADE_SDC_FILES)
	@mkdir -p $(VIEW_DIR)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(call view_libs,SS)" VIEW_ODB=$(RESULTS)/6_final.odb \
	VIEW_MODE_SDC=$(SDC_DIR)/$*.sdc VIEW_SDC_OUT=$@ \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) flow/scripts/view_sdc.tcl > $(VIEW_DIR)/sdc_$*.log 2>&1 || (tail -20 $(VIEW_DIR)/sdc_$*.log; exit 1)

# the design tools, and the open tools and sign-off command that the targets call
.PHONY: tools-present
tools-present:
	@for command in gatesyn laypnr poppy eqcheck signoff openroad sta verilator yosys; do \
	  command -v $$command >/dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done; echo "tools: all present"

# the four programs' names, commands, options and messages stay in this folder
CONFINED_REVISION ?=
.PHONY: tools-confined
tools-confined:
	@git grep -n -i -w -E -f tools/own_names.txt $(CONFINED_REVISION) -- . ':!tools'; status=$$?; \
	if [ $$status -eq 1 ]; then echo "tools: none of tools/own_names.txt outside tools/"; \
	elif [ $$status -eq 0 ]; then echo "tools: FAIL  names of the design tools outside tools/"; exit 1; \
	else echo "tools: FAIL  the search did not run (exit $$status)"; exit 1; fi
