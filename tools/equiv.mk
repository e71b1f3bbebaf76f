# equivalence of the layout's netlists with the RTL, proved by eqcheck
#
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each job runs in the real folder with its inputs in in/ below it

EQCHECK ?= eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL_S ?= 1800
# the proofs' thread count, apart from the flow's so that it starts no layout stage again
EQUIV_THREADS ?= $(NUM_CORES)

# the cells of the layout, every flavour at the slow corner, and the SRAM views
EQUIV_LIB_FILES := $(foreach vt,L R SL,\
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(LIB_NLDM)/fakeram_256x64.lib $(LIB_NLDM)/fakeram7_128x64.lib
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIB_FILES),'$(lib)')))

# the reference: the RTL as word-level cells, without the scan outputs that
# the RTL ties low and the layout drives from the chains
EQUIV_REF := $(EQUIV_DIR)/ref/osnr_monitor.v
$(EQUIV_REF): $(RTL_LIST) $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(dir $@)
	$(GATESYN) ref --top osnr_monitor $(addprefix --lib ,$(SYNTH_LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1)

# a grade made by a metal-only change gives two more inputs: the register
# names of spare flip-flops that now hold an RTL register (EQUIV_RENAME, one
# pair a line), which the proof's copy of the netlist takes, since eqcheck
# did not pair such a spare by its behaviour, and the start layout's own
# synthesis stages as further hints (EQUIV_EXTRA_HINTS)
EQUIV_RENAME ?=
EQUIV_EXTRA_HINTS ?=
EQUIV_HINTS := 'in/stages'$(if $(EQUIV_EXTRA_HINTS),$(comma) 'in/stages_start')

# one job a layout stage: the netlist written from its database, scan outputs
# removed from that copy, and scan_en held low so that every scan flip-flop
# takes D; the stages of the synthesis run guide the search, and the findings
# name x from reads past the end of arrays, hence golden_x: dont_care
define equiv_job
.PHONY: equiv-$(1)
equiv-$(1): $(RESULTS)/$(2).odb $(EQUIV_REF) $(SYNTH_DIR)/synth.done flow/scripts/equiv_netlist.tcl $(EQUIV_RENAME)
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	EQUIV_ODB=$(RESULTS)/$(2).odb EQUIV_NETLIST=$(EQUIV_DIR)/$(1)/in/net.v SCAN_CHAINS=8 EQUIV_RENAME=$(EQUIV_RENAME) \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) flow/scripts/equiv_netlist.tcl > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/$(1)/netlist.log; exit 1)
	cp $(EQUIV_REF) $(EQUIV_DIR)/$(1)/in/ref.v
	cp $(EQUIV_REF).boxes $(EQUIV_DIR)/$(1)/in/ref.v.boxes
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	$(if $(EQUIV_EXTRA_HINTS),cp -r $(EQUIV_EXTRA_HINTS) $(EQUIV_DIR)/$(1)/in/stages_start)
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
	  "hints: [$(EQUIV_HINTS)]" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/$(1)/job.yaml
	@cd $$$$(readlink -f $(EQUIV_DIR)/$(1)) && start=$$$$(date +%s) && \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep "Verdict" run.log; echo "equiv-$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  test $$$$status -eq 0
endef

# the placed netlist of the CI flow, after scan swap and stitching
$(eval $(call equiv_job,place,3_place))

# the routed netlist
$(eval $(call equiv_job,final,6_final))
