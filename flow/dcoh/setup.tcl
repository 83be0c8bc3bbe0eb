# dcoh settings for every OpenROAD session

# routing: M1 to M7 at the top
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
