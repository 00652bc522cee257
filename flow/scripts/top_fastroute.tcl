# Global routing capacity of the top

# With the platform's 0.25 on every layer, about 30 edges stay over capacity
# at the pin edges of the code tables, where the read and write buses leave
# the macros sideways into the channels, and one at a partition's pin field.
# Each misses by one track of a horizontal layer and still has free tracks.
# Lighter adjustments on those layers let global routing finish there, and
# detailed routing then shows whether a spot is really short of tracks.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05

# The same holds at the mouth of the channel between the east code tables,
# where both tables' buses turn north: after hold repair two vertical edges
# there stayed one track over the platform's 0.25, each with free tracks.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

# Clock layers
# The tree and the skew schedule are built with clock wires priced as M5, so
# clock nets are kept on M4 to M7, whose resistance is near that price. Routed
# on any layer, the table_read group came out 27 ps further ahead of the hub's
# registers than planned.
set_routing_layers -signal M2-M7 -clock M4-M7
