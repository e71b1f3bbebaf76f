# broadcast writes as a metal-only change of the grade's routed database:
# the netlist edit on spares (a laypnr session on release 2.1's database),
# the routing of the changed nets (broadcast/route.mk), and the final
# database, report and GDS in the change's own flow folder. make broadcast
# runs them under GRADE=broadcast, where every other rule (views, checks,
# proofs) reads the change's layout.

BROADCAST_THREADS := 4
BROADCAST_START_ODB := $(FAST_RESULTS)/6_final.odb
BROADCAST_LAYPNR = $(LAYPNR) -exit -no_init -threads $(BROADCAST_THREADS)

# the edit is redone when the start database or the script change in content
BROADCAST_EDIT_INPUTS = $(BROADCAST_START_ODB) broadcast/eco_netlist.tcl
$(BROADCAST_STAMPS)/edit.md5: $(BROADCAST_EDIT_INPUTS) FORCE
	@mkdir -p $(BROADCAST_STAMPS)
	@md5sum $(BROADCAST_EDIT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "broadcast-edit: inputs changed"; fi

$(BROADCAST_DB)/1_edit.def: $(BROADCAST_STAMPS)/edit.md5
	@mkdir -p $(BROADCAST_DB)
	BROADCAST_START_ODB=$(BROADCAST_START_ODB) BROADCAST_EDIT_DEF=$(abspath $@) BROADCAST_EDIT_NETS=$(BROADCAST_DB)/1_edit.nets \
	BROADCAST_EDIT_TABLE=$(BROADCAST_DB)/1_edit.spares BROADCAST_EDIT_REACH=$(BROADCAST_DB)/1_edit.reach \
	  $(BROADCAST_LAYPNR) broadcast/eco_netlist.tcl > $(BROADCAST_DB)/1_edit.log 2>&1 || (tail -20 $(BROADCAST_DB)/1_edit.log; exit 1)
	grep "^eco_netlist:" $(BROADCAST_DB)/1_edit.log

$(BROADCAST_DB)/1_edit.nets $(BROADCAST_DB)/1_edit.spares $(BROADCAST_DB)/1_edit.reach: $(BROADCAST_DB)/1_edit.def
	@true

ifeq ($(GRADE),broadcast)
# the routed DEF read into a database of the change's flow folder, then the
# flow's final report and stream-out on it, as the alarm ECO does
BROADCAST_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(BROADCAST_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE) DFFHQx4*"

$(RESULTS)/6_final.odb: $(BROADCAST_DB)/2_route.def flow/scripts/read_routed_def.tcl
	@mkdir -p $(RESULTS) $(DEF_DIR) $(FLOW_DIR)/logs
	READ_LEFS="$(PICTURE_LEFS)" READ_DEF=$(BROADCAST_DB)/2_route.def READ_ODB=$(abspath $(RESULTS)/6_1_fill.odb) \
	  $(BROADCAST_LAYPNR) flow/scripts/read_routed_def.tcl > $(FLOW_DIR)/logs/6_1_read.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/6_1_read.log; exit 1)
	cp $(FAST_RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	$(BROADCAST_FLOW_MAKE) do-6_report > $(FLOW_DIR)/logs/6_report.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/6_report.log; exit 1)
	$(call write_def,6_final)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(BROADCAST_FLOW_MAKE) do-gds > $(FLOW_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/6_gds.log; exit 1)
endif

# the spare that holds BROADCAST.accept and the register's name in the
# reference synthesis, for the proof's copy of the netlist
$(BROADCAST_DB)/proof_names.txt: $(BROADCAST_DB)/1_edit.spares $(BROADCAST_BUILD)/synth/synth.done
	spare=$$(awk -F'\t' '$$1 == "broadcast_accept" {print $$3}' $(BROADCAST_DB)/1_edit.spares); \
	register=$$(grep -o -m1 '\\u_cfg\.broadcast_accept\$$[A-Za-z0-9_]*' $(BROADCAST_BUILD)/synth/osnr_monitor.v | tr -d '\\'); \
	test -n "$$spare" -a -n "$$register" && echo "$$spare $$register" > $@
	cat $@
