# The metal-only ECO: a spare inverter rewired, every cell and fill cell of
# the released lane where it stands

[frozen]
start = "build/brc_lane/final/brc_lane.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
