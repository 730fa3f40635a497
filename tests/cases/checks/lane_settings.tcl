# Routing and pins
set_routing_layers -signal M2-M5 -clock M2-M5
place_pins -hor_layers M4 -ver_layers M5 \
  -corner_avoidance 1.0 -min_distance 0.2
detailed_route -bottom_routing_layer M2 -top_routing_layer M5
