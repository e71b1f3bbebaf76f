# the alarm ECO on the released routed database: synthesis of the patched
# copy with the release's script and options, then laypnr sessions on the
# database, each leaving a database of its own under build/eco/db

ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/osnr_monitor.v
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_DB := $(ECO_BUILD)/db
ECO_LOGS := $(ECO_BUILD)/logs
ECO_THREADS ?= 4

# a step is redone when the sum over its inputs' contents changes
define eco_stamp
$(ECO_STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(ECO_STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# synthesis runs in the copy, since the file list names its sources from the root
$(eval $(call eco_stamp,synth,$(ECO_BUILD)/sources.md5 $(LAYOUT_SDC) tools/synth.tcl tools/flow.mk))

.PHONY: eco-synth eco-lint
eco-synth: $(ECO_SYNTH_DIR)/synth.done

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.done
	@true

$(ECO_SYNTH_DIR)/synth.done: $(ECO_STAMPS)/synth.md5 $(ECO_BUILD)/sources.done
	@rm -rf $(ECO_SYNTH_DIR)/new && mkdir -p $(ECO_SYNTH_DIR)/new
	cd $(ECO_SOURCES) && SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_SDC=$(abspath constraints/layout.sdc) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) NUM_CORES=$(ECO_THREADS) \
	  $(GATESYN) $(abspath tools/synth.tcl) $(abspath $(ECO_SYNTH_DIR))/new rtl/files.f \
	  > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 || (tail -20 $(abspath $(ECO_SYNTH_DIR))/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(ECO_SYNTH_DIR)/synth.log
	mv $(ECO_SYNTH_DIR)/new/osnr_monitor.registers.tsv $(ECO_SYNTH_DIR)/
	rm -rf $(ECO_SYNTH_DIR)/stages && mv $(ECO_SYNTH_DIR)/new/stages $(ECO_SYNTH_DIR)/stages
	mv $(ECO_SYNTH_DIR)/new/osnr_monitor.v $(ECO_NETLIST)
	touch $@

# every warning of -Wall in the RTL fails. The kit's cell model is read for
# the clock gate only, so its own warnings and the timescale that it brings
# are switched off.
eco-lint: $(ECO_BUILD)/sources.done
	printf '`verilator_config\nlint_off -file "%s"\n' $(BENCH_CELL_MODELS) > $(ECO_BUILD)/lint.vlt
	cd $(ECO_SOURCES) && $(VERILATOR) --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --assert --timing \
	  --top-module osnr_monitor $(abspath $(ECO_BUILD)/lint.vlt) -f rtl/files.f -f models/files.f $(BENCH_CELL_MODELS)

# equivalence of the ECO's netlists with the patched RTL, as equiv.mk does for
# the release: the reference from the patched copy, the ECO synthesis run's
# stages as hints, the scan outputs off both and scan_en held low
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv
ECO_EQUIV_REF := $(ECO_EQUIV_DIR)/ref/osnr_monitor.v
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(shell sed -e 's://.*::' $(ECO_SOURCES)/rtl/files.f))

$(ECO_EQUIV_REF): $(ECO_BUILD)/sources.done tools/eco.mk
	@mkdir -p $(dir $@)
	$(GATESYN) ref --top osnr_monitor $(addprefix --lib ,$(SYNTH_LIB_FILES)) --remove-port scan_out \
	  --findings $(ECO_EQUIV_DIR)/ref/findings.txt -o $@ $(ECO_RTL_FILES) > $(ECO_EQUIV_DIR)/ref/ref.log 2>&1 || (tail -20 $(ECO_EQUIV_DIR)/ref/ref.log; exit 1)

define eco_equiv_job
.PHONY: equiv-eco-$(1)
equiv-eco-$(1): $(2) $(ECO_EQUIV_REF) $(ECO_SYNTH_DIR)/synth.done flow/scripts/equiv_netlist.tcl
	@rm -rf $(ECO_EQUIV_DIR)/$(1) && mkdir -p $(ECO_EQUIV_DIR)/$(1)/in
	EQUIV_ODB=$(2) EQUIV_NETLIST=$(ECO_EQUIV_DIR)/$(1)/in/net.v SCAN_CHAINS=8 \
	$(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/scripts/equiv_netlist.tcl > $(ECO_EQUIV_DIR)/$(1)/netlist.log 2>&1 || (tail -20 $(ECO_EQUIV_DIR)/$(1)/netlist.log; exit 1)
	cp $(ECO_EQUIV_REF) $(ECO_EQUIV_DIR)/$(1)/in/ref.v
	cp $(ECO_EQUIV_REF).boxes $(ECO_EQUIV_DIR)/$(1)/in/ref.v.boxes
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/$(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'osnr_monitor'" \
	  "verilog_design2_top: 'osnr_monitor'" \
	  "liberty_files: [$(EQUIV_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(ECO_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(ECO_EQUIV_DIR)/$(1)/job.yaml
	@cd $$$$(readlink -f $(ECO_EQUIV_DIR)/$(1)) && start=$$$$(date +%s) && \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep "Verdict" run.log; echo "equiv-eco-$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  test $$$$status -eq 0
endef


# the layout: each step a laypnr session on the last step's database
include eco/settings.mk
ECO_START_ODB := $(RESULTS)/6_final.odb
ECO_WORK := $(ECO_BUILD)/work
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/osnr_monitor/base
ECO_LAYPNR = $(LAYPNR) -exit -no_init -threads $(ECO_THREADS)
ECO_FUNCTION_LIBS := $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
  OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz,$(LIB_NLDM)/asap7sc7p5t_$(group))
ECO_ROUTING_ENV = ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) \
  ECO_LAYER_ADJUSTMENT=$(ECO_LAYER_ADJUSTMENT)
ECO_TIMING_ENV = ECO_SLOW_LIBS="$(call view_libs,SS)" ECO_FAST_LIBS="$(call view_libs,FF)" \
  ECO_DONT_USE="$(PLATFORM_DONT_USE) DFFHQx4*" ECO_SDC=constraints/layout.sdc ECO_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  ECO_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# a session's log is shown in part when it fails
define eco_session
	@mkdir -p $(ECO_DB) $(ECO_LOGS) $(ECO_WORK)
	$(1) $(ECO_LAYPNR) $(2) > $(ECO_LOGS)/$(3).log 2>&1 || (tail -20 $(ECO_LOGS)/$(3).log; exit 1)
endef

ECO_SCRIPTS_CARRY := eco/netlist_dump.tcl eco/cone_patch.py eco/cone_carry.tcl
$(eval $(call eco_stamp,carry,$(ECO_START_ODB) $(ECO_NETLIST) $(ECO_SCRIPTS_CARRY) $(ECO_FUNCTION_LIBS)))
$(eval $(call eco_stamp,clock,$(ECO_STAMPS)/carry.md5 eco/clock_hookup.tcl eco/settings.mk))
$(eval $(call eco_stamp,place,$(ECO_STAMPS)/clock.md5 eco/place_new.tcl eco/start_cells.tcl eco/settings.mk))
$(eval $(call eco_stamp,scan,$(ECO_STAMPS)/place.md5 eco/scan_insert.tcl))
$(eval $(call eco_stamp,scan_enable,$(ECO_STAMPS)/scan.md5 eco/scan_enable.tcl))
$(eval $(call eco_stamp,groute,$(ECO_STAMPS)/scan_enable.md5 eco/global_route.tcl eco/layout_diff.py eco/settings.mk))
$(eval $(call eco_stamp,repair,$(ECO_STAMPS)/groute.md5 eco/repair.tcl eco/start_cells.tcl eco/settings.mk tools/eco.mk $(LAYOUT_SDC)))
$(eval $(call eco_stamp,route,$(ECO_STAMPS)/repair.md5 eco/detailed_route.tcl))
$(eval $(call eco_stamp,link_hold,$(ECO_STAMPS)/route.md5 eco/link_hold.tcl eco/start_cells.tcl eco/settings.mk))
$(eval $(call eco_stamp,fill,$(ECO_STAMPS)/link_hold.md5 eco/fill.tcl tools/flow.mk))

# the start database's netlist, and the edits that carry the changed cones
$(ECO_DB)/1_carry.odb: $(ECO_STAMPS)/carry.md5 $(ECO_SYNTH_DIR)/synth.done
	$(call eco_session,ECO_DUMP_ODB=$(ECO_START_ODB) ECO_DUMP=$(ECO_WORK)/start.dump,eco/netlist_dump.tcl,0_start_dump)
	python3 eco/cone_patch.py --start $(ECO_WORK)/start.dump --eco $(ECO_NETLIST) --liberty $(ECO_FUNCTION_LIBS) \
	  --edits $(ECO_WORK)/edits.tsv --report $(ECO_WORK)/cone_report.txt
	grep -v -E "^(rebuilt|removed) " $(ECO_WORK)/cone_report.txt
	$(call eco_session,ECO_START_ODB=$(ECO_START_ODB) ECO_EDITS=$(ECO_WORK)/edits.tsv ECO_ODB=$@,eco/cone_carry.tcl,1_carry)
	tail -1 $(ECO_LOGS)/1_carry.log

# new flip-flops on free clock leaves
$(ECO_DB)/2_clock.odb: $(ECO_STAMPS)/clock.md5 $(ECO_DB)/1_carry.odb
	$(call eco_session,ECO_INPUT_ODB=$(ECO_DB)/1_carry.odb ECO_LEAF_NEW_SINKS=$(ECO_LEAF_NEW_SINKS) \
	  ECO_LEAF_FANOUT=$(ECO_LEAF_FANOUT) ECO_CLOCK_REPORT=$(ECO_WORK)/clock_leaves.tsv ECO_ODB=$@,eco/clock_hookup.tcl,2_clock)
	grep "^clock hookup" $(ECO_LOGS)/2_clock.log

# new cells into free rows, start cells locked
$(ECO_DB)/3_place.odb: $(ECO_STAMPS)/place.md5 $(ECO_DB)/2_clock.odb
	$(call eco_session,ECO_INPUT_ODB=$(ECO_DB)/2_clock.odb ECO_START_DUMP=$(ECO_WORK)/start.dump \
	  ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_ODB=$@,eco/place_new.tcl,3_place)
	grep "^place:" $(ECO_LOGS)/3_place.log

# new flip-flops into the chains by location
$(ECO_DB)/4_scan.odb: $(ECO_STAMPS)/scan.md5 $(ECO_DB)/3_place.odb
	$(call eco_session,ECO_INPUT_ODB=$(ECO_DB)/3_place.odb SCAN_CHAINS=8 ECO_SCAN_REPORT=$(ECO_WORK)/scan_insertion.tsv \
	  ECO_ODB=$@,eco/scan_insert.tcl,4_scan)
	grep "^scan chain" $(ECO_LOGS)/4_scan.log

# the scan-out gates onto the scan_en port buffer's output
$(ECO_DB)/5_scan_enable.odb: $(ECO_STAMPS)/scan_enable.md5 $(ECO_DB)/4_scan.odb
	$(call eco_session,ECO_INPUT_ODB=$(ECO_DB)/4_scan.odb SCAN_CHAINS=8 ECO_ODB=$@,eco/scan_enable.tcl,5_scan_enable)
	grep "^scan enable" $(ECO_LOGS)/5_scan_enable.log

# wires of the touched nets off, new guides for them
$(ECO_DB)/6_groute.odb: $(ECO_STAMPS)/groute.md5 $(ECO_DB)/5_scan_enable.odb
	$(call eco_session,ECO_DUMP_ODB=$(ECO_DB)/5_scan_enable.odb ECO_DUMP=$(ECO_WORK)/scan.dump,eco/netlist_dump.tcl,6_scan_dump)
	python3 eco/layout_diff.py $(ECO_WORK)/start.dump $(ECO_WORK)/scan.dump --nets $(ECO_WORK)/touched_nets.txt
	$(call eco_session,ECO_INPUT_ODB=$(ECO_DB)/5_scan_enable.odb $(ECO_ROUTING_ENV) ECO_TOUCHED_NETS=$(ECO_WORK)/touched_nets.txt \
	  ECO_ODB=$@,eco/global_route.tcl,6_groute)
	grep -E "GRT-0752|GRT-9010|^global route" $(ECO_LOGS)/6_groute.log

# hold at FF and setup at SS on guides and extracted wires, start cells held.
# laypnr's extraction refuses a layout whose new cells touch old wires unless
# told otherwise; hold repair mends missed ends only, since padding the
# release's narrow ends cost an output port 30 ps of setup; and no repair
# moves cells, so that only the legaliser places the buffers
ECO_EXTRACT_OPTIONS := -allow_connection_faults
ECO_HOLD_OPTIONS := -hold_missed_only -skip_cell_moves
ECO_SETUP_OPTIONS := -skip_cell_moves
$(ECO_DB)/7_repair.odb: $(ECO_STAMPS)/repair.md5 $(ECO_DB)/6_groute.odb
	$(call eco_session,ECO_INPUT_ODB=$(ECO_DB)/6_groute.odb $(ECO_TIMING_ENV) $(ECO_ROUTING_ENV) ECO_WORK=$(ECO_WORK) \
	  ECO_START_DUMP=$(ECO_WORK)/start.dump ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_EXTRACT_OPTIONS="$(ECO_EXTRACT_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" \
	  ECO_ODB=$@,eco/repair.tcl,7_repair)
	grep -E "^(before|after) repair|^worst slack|^tns|RSZ-00(32|40|51)|^repair:" $(ECO_LOGS)/7_repair.log

# the touched nets routed in detail
$(ECO_DB)/8_route.odb: $(ECO_STAMPS)/route.md5 $(ECO_DB)/7_repair.odb
	$(call eco_session,ECO_INPUT_ODB=$(ECO_DB)/7_repair.odb $(ECO_TIMING_ENV) $(ECO_ROUTING_ENV) \
	  ECO_DRC_REPORT=$(ECO_WORK)/route_drc.rpt ECO_ODB=$@,eco/detailed_route.tcl,8_route)
	grep -E "^detailed route|Number of violations" $(ECO_LOGS)/8_route.log | tail -2

# a delay buffer on each new chain link that misses the release's hold after routing
$(ECO_DB)/9_link_hold.odb: $(ECO_STAMPS)/link_hold.md5 $(ECO_DB)/8_route.odb
	$(call eco_session,ECO_INPUT_ODB=$(ECO_DB)/8_route.odb $(ECO_TIMING_ENV) $(ECO_ROUTING_ENV) ECO_WORK=$(ECO_WORK) \
	  ECO_EDITS=$(ECO_WORK)/edits.tsv ECO_START_DUMP=$(ECO_WORK)/start.dump ECO_LINK_HOLD_MARGIN=$(ECO_LINK_HOLD_MARGIN) \
	  ECO_LINK_DELAY_CELL=$(ECO_LINK_DELAY_CELL) ECO_DRC_REPORT=$(ECO_WORK)/link_hold_drc.rpt ECO_ODB=$@,eco/link_hold.tcl,9_link_hold)
	grep -E "^(before|after|link hold):|Number of violations|^worst slack" $(ECO_LOGS)/9_link_hold.log | tail -7

# fillers as in the release, then the flow's final stage and stream-out in a
# flow folder of the ECO's own
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(ECO_FLOW)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE) DFFHQx4*"
ECO_FILL_CELLS = $(shell $(ECO_FLOW_MAKE) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/fill.md5 $(ECO_DB)/9_link_hold.odb
	@mkdir -p $(ECO_RESULTS)
	$(call eco_session,ECO_INPUT_ODB=$(ECO_DB)/9_link_hold.odb ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_ODB=$(ECO_DB)/10_fill.odb,eco/fill.tcl,10_fill)
	cp $(ECO_DB)/10_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW_MAKE) do-6_report > $(ECO_LOGS)/11_final.log 2>&1 || (tail -20 $(ECO_LOGS)/11_final.log; exit 1)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_FLOW_MAKE) do-gds > $(ECO_LOGS)/12_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/12_gds.log; exit 1)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# after the cones are carried and the chains take the new flip-flops, and the final netlist
$(eval $(call eco_equiv_job,scan,$(ECO_DB)/4_scan.odb))
$(eval $(call eco_equiv_job,final,$(ECO_RESULTS)/6_final.odb))

# the gates that the cone edits removed, listed under [frozen] of the ECO's sign-off configuration
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO_DB)/1_carry.odb
	python3 eco/frozen_except.py $(ECO_WORK)/cone_report.txt signoff/osnr_monitor_alarm.toml

# the ECO's hand-off views, made as the release's are, from the ECO's final database
ECO_VIEW_DIR := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/osnr_monitor_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(ECO_VIEW_DIR)/osnr_monitor_$(mode).sdc) \
  $(ECO_VIEW_DIR)/osnr_monitor.lef $(ECO_VIEW_DIR)/osnr_monitor.gds

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEW_DIR)/osnr_monitor_%.lib: $(ECO_RESULTS)/6_final.odb flow/scripts/views.tcl $(VIEW_SDC_DIR)/func.sdc
	@mkdir -p $(ECO_VIEW_DIR)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_VIEW_DIR) VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(call view_libs,$*)" \
	VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc \
	VIEW_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(ECO_LAYPNR) flow/scripts/views.tcl > $(ECO_VIEW_DIR)/views_$*.log 2>&1 || (tail -20 $(ECO_VIEW_DIR)/views_$*.log; exit 1)
	grep "^worst slack" $(ECO_VIEW_DIR)/views_$*.log

$(ECO_VIEW_DIR)/osnr_monitor.lef: $(ECO_VIEW_DIR)/osnr_monitor_SS.lib flow/scripts/abstract_obs.py
	python3 flow/scripts/abstract_obs.py $(ECO_VIEW_DIR)/abstract/blanket.lef $(ECO_VIEW_DIR)/abstract/detail.lef \
	  $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $@

$(ECO_VIEW_DIR)/osnr_monitor.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_VIEW_DIR)
	cp $< $@

$(ECO_VIEW_DIR)/osnr_monitor_%.sdc: $(ECO_RESULTS)/6_final.odb flow/scripts/view_sdc.tcl $(wildcard constraints/*.sdc eco/*.sdc)
	@mkdir -p $(ECO_VIEW_DIR)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(call view_libs,SS)" VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
	VIEW_MODE_SDC=$(call eco_mode_sdc,$*) VIEW_SDC_OUT=$@ \
	$(ECO_LAYPNR) flow/scripts/view_sdc.tcl > $(ECO_VIEW_DIR)/sdc_$*.log 2>&1 || (tail -20 $(ECO_VIEW_DIR)/sdc_$*.log; exit 1)
