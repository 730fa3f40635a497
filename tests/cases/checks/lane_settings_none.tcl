# Pins only
place_pins -hor_layers M4 -ver_layers M5
