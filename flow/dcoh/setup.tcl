# dcoh settings for every OpenROAD session

# routing: M1 to M7 at the top
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The platform gives M8 and M9 no resistance, which stops the drop analysis. The extraction rules'
# values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
