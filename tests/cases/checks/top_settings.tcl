# Routing and pins
set top_signal_layer M7
set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
