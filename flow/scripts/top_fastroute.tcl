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
