# host_channel settings for every OpenROAD session

# routing: M1 to M6 in a partition
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
