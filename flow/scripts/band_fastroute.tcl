# Global routing capacity of the partition

# The edges that stay over capacity all lie east of the state macro column,
# where the 256-bit context read leaves the macro pins. Each misses by one
# track on M3, M5 or M6 and still has free tracks. A lighter adjustment than
# the platform's 0.25 on those layers takes them from 12 to 7 after repair,
# and detailed routing then shows whether the spot is really short of tracks.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
