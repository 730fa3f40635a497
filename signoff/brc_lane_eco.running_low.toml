# The functional ECO: one inverter out and one buffer in, the rest of the
# released lane as it stands

[frozen]
start = "build/brc_lane/final/brc_lane.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["_34103_"]
reason = "the change list removes the inverter _34103_ that gave sts_running its polarity"
