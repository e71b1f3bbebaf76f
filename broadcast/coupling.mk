# coupling of the change's wires to the clock nets, and the clock arrival at
# every register at SS and FF, on the grade's layout before the change and
# on the change's layout, each with its own views' parasitics; the named
# path is the change's worst setup path at sign-off

BROADCAST_COUPLING := $(BROADCAST_BUILD)/coupling
BROADCAST_COUPLING_BEFORE := build/fast/flow/def/6_final.def build/fast/views
BROADCAST_COUPLING_AFTER := build/broadcast/flow/def/6_final.def build/broadcast/views
BROADCAST_COUPLING_FROM := nef_channel[5]
BROADCAST_COUPLING_TO := u_chan.side_select[27]$$_SDFF_PP0_/D

.PHONY: broadcast-clock-coupling
broadcast-clock-coupling: $(BROADCAST_DB)/1_edit.nets
	@mkdir -p $(BROADCAST_COUPLING)
	@for run in "before $(BROADCAST_COUPLING_BEFORE)" "after $(BROADCAST_COUPLING_AFTER)"; do \
	  set -- $$run; \
	  for corner in SS FF; do \
	    COUPLING_CORNER=$$corner COUPLING_OUT=$(BROADCAST_COUPLING)/$$1_$$corner COUPLING_DEF=$$2 \
	    COUPLING_SPEF=$$3/osnr_monitor_$$corner.spef COUPLING_SDC=fast/func.sdc \
	    COUPLING_FROM='$(BROADCAST_COUPLING_FROM)' COUPLING_TO='$(BROADCAST_COUPLING_TO)' \
	      $(OPENROAD) -exit -no_init -no_splash -threads 4 broadcast/clock_coupling.tcl > $(BROADCAST_COUPLING)/$$1_$$corner.log 2>&1 \
	      || { tail -5 $(BROADCAST_COUPLING)/$$1_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 broadcast/clock_coupling.py --folder $(BROADCAST_COUPLING) --nets $(BROADCAST_DB)/1_edit.nets \
	  --before-spef $(lastword $(BROADCAST_COUPLING_BEFORE))/osnr_monitor_SS.spef \
	  --after-spef $(lastword $(BROADCAST_COUPLING_AFTER))/osnr_monitor_SS.spef > $(BROADCAST_COUPLING)/summary.txt \
	  || { cat $(BROADCAST_COUPLING)/summary.txt; exit 1; }
	cat $(BROADCAST_COUPLING)/summary.txt
