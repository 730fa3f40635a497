# Routing and pins
set_routing_layers -signal M2-M6 -clock M2-M5
place_pins -hor_layers M4 -ver_layers M5
