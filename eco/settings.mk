# layout settings of the alarm ECO

# a free clock leaf takes at most two new flip-flops and never more sinks than
# the largest free leaf of the release (42)
ECO_LEAF_NEW_SINKS = 2
ECO_LEAF_FANOUT = 42

# placement density and routing layers as in the release flow
ECO_PLACE_DENSITY = 0.62
ECO_SIGNAL_LAYERS = M2-M6
ECO_CLOCK_LAYERS = M4-M6
ECO_LAYER_ADJUSTMENT = 0.25

# repair margins in ps, on the router's timing of guides and extracted wires
ECO_HOLD_MARGIN = 5
ECO_SETUP_MARGIN = 10

# after routing, a link of the chains that a new flip-flop starts or ends gets
# a delay buffer where its hold at FF is under the release's worst (9.7 ps)
ECO_LINK_HOLD_MARGIN = 10
ECO_LINK_DELAY_CELL = BUFx2_ASAP7_75t_R
