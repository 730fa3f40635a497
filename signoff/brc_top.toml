# Wetaskiwin-BRC top level: the implementation's sign-off configuration

include = "signoff/brc_top.limits.toml"
design = "design.json"

[files]
synth = "build/brc_top/synth/brc_top.v"
def = "build/brc_top/final/brc_top.def"
gds = "build/brc_top/final/brc_top.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/brc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_top.shift.sdc"]

# Port budgets of the shift mode against the mean clock arrival, derived in
# the top's shift constraints

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Macros

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "brc_lane"
lef = "build/brc_lane/views/brc_lane.lef"
gds = "build/brc_lane/final/brc_lane.gds"
lib = { slow = "build/brc_lane/views/brc_lane_slow.lib", typical = "build/brc_lane/views/brc_lane_typical.lib", fast = "build/brc_lane/views/brc_lane_fast.lib" }

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "the core reset pin passes the top's own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.adc_rst_n"]
reason = "reset pins of the lanes, each of which passes a two-flop reset synchronizer inside the lane, where the lane's own sign-off judges it"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "chain inputs, which no register takes while scan_en is held at 0"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode select, changed only while the clocks are stopped"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

[power]
workload = "test=workload"
