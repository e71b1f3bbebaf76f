# routing of the broadcast change, in which the nets that the netlist edit
# changed are routed around every other wire of the grade's routed layout
# and spliced into the edited DEF

BROADCAST_DB := $(BROADCAST_BUILD)/db
BROADCAST_STAMPS := $(BROADCAST_BUILD)/stamps
BROADCAST_ROUTE_WORK := $(BROADCAST_BUILD)/route
BROADCAST_START_DEF := $(FAST_RESULTS)/6_final.def
BROADCAST_SESSION_DEF := $(BROADCAST_ROUTE_WORK)/routed.def

# signal and clock layers and the global routing adjustment of the grade's
# route stage, and four threads, at which the result repeats byte for byte
BROADCAST_SIGNAL_LAYERS := M2-M6
BROADCAST_CLOCK_LAYERS := M4-M6
BROADCAST_LAYER_ADJUSTMENT := 0.25
BROADCAST_ROUTE_THREADS := 4

# 1 keeps the new wires at the clock's non-default spacing and fails the
# stage on any closer pair; release 2.2 was routed with 0
BROADCAST_CLOCK_SPACING := 0

BROADCAST_ROUTE_LEFS = $(PICTURE_LEFS)
BROADCAST_ROUTE_ENV = ROUTE_LEFS="$(BROADCAST_ROUTE_LEFS)" ROUTE_INPUT_DEF=$(BROADCAST_DB)/1_edit.def \
  ROUTE_NETS=$(BROADCAST_DB)/1_edit.nets ROUTE_SIGNAL_LAYERS=$(BROADCAST_SIGNAL_LAYERS) \
  ROUTE_CLOCK_LAYERS=$(BROADCAST_CLOCK_LAYERS) ROUTE_LAYER_ADJUSTMENT=$(BROADCAST_LAYER_ADJUSTMENT) \
  ROUTE_WORK=$(BROADCAST_ROUTE_WORK) ROUTE_DEF=$(BROADCAST_SESSION_DEF) \
  ROUTE_CLOCK_SPACING=$(BROADCAST_CLOCK_SPACING)

.PHONY: broadcast-route
broadcast-route: $(BROADCAST_DB)/2_route.def

# the routing session is redone when the edit, the start layout, the scripts
# or the settings change in content
BROADCAST_ROUTE_INPUTS = $(BROADCAST_DB)/1_edit.def $(BROADCAST_DB)/1_edit.nets $(BROADCAST_START_DEF) \
  broadcast/eco_route.tcl $(BROADCAST_ROUTE_LEFS)
$(BROADCAST_STAMPS)/route.md5: $(BROADCAST_ROUTE_INPUTS) FORCE
	@mkdir -p $(BROADCAST_STAMPS)
	@{ md5sum $(BROADCAST_ROUTE_INPUTS); printf 'settings: %s\n' '$(BROADCAST_ROUTE_ENV) threads $(BROADCAST_ROUTE_THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "broadcast-route: inputs changed"; fi

include tools/broadcast_route.mk

# the routed nets in the edited DEF, every other net and section checked
# against the start layout, and the report of layers and wire
$(BROADCAST_DB)/2_route.def: $(BROADCAST_SESSION_DEF) broadcast/def_splice.py
	python3 broadcast/def_splice.py --start $(BROADCAST_START_DEF) --edit $(BROADCAST_DB)/1_edit.def \
	  --nets $(BROADCAST_DB)/1_edit.nets --routed $(BROADCAST_SESSION_DEF) --router-log $(BROADCAST_ROUTE_WORK)/route.log \
	  --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --top-layer $(lastword $(subst -, ,$(BROADCAST_SIGNAL_LAYERS))) \
	  $(if $(filter-out 0,$(BROADCAST_CLOCK_SPACING)),--clock-spacing) \
	  --out $@ --report $(BROADCAST_DB)/2_route.txt || (cat $(BROADCAST_DB)/2_route.txt; exit 1)
	cat $(BROADCAST_DB)/2_route.txt

$(BROADCAST_DB)/2_route.txt: $(BROADCAST_DB)/2_route.def
	@true
