# Global routing capacity of the partition

# M3, M5 and M6 are derated less than the platform's 0.25. The memory buses
# run north and south in front of the state column, and the denser M5 straps
# take tracks from them. In the trials with the column's channel blockages,
# the platform's derating left one to five edges one track over capacity
# there, next to M5 straps, and these settings none after repair.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
