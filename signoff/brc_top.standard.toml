# Wetaskiwin-BRC top level of the standard grade: its modes and its lane,
# shared by the released top and its ECOs

# Modes

[[mode]]
name = "func"
sdc = ["constraints/brc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_top.shift.sdc"]

# The lane

[[macro]]
name = "brc_lane"
lef = "build/brc_lane/views/brc_lane.lef"
gds = "build/brc_lane/final/brc_lane.gds"
report = "build/lane_signoff/full/report.json"
lib = { slow = "build/brc_lane/views/brc_lane_slow.lib", typical = "build/brc_lane/views/brc_lane_typical.lib", fast = "build/brc_lane/views/brc_lane_fast.lib" }
