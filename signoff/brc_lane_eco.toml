# Wetaskiwin-BRC band lane after an ECO: a copy of the routed lane changed
# by the change list eco/brc_lane/$list.eco, against the patched sources'
# synthesis. The lane's own limits hold, and the change list's file adds
# what must stay as the released lane has it.

include = ["signoff/brc_lane.limits.toml", "signoff/brc_lane_eco.$list.toml"]
name = "brc_lane_eco-$list"
design = "designs/brc_lane.json"

[vars]
list = "running_low"

[files]
synth = "build/brc_lane_eco/synth/brc_lane.v"
def = "build/brc_lane_eco/$list/final/brc_lane.def"
gds = "build/brc_lane_eco/$list/final/brc_lane.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/brc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_lane.shift.sdc"]

# Drivers and loads of every port, as at the top

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Port budgets against the mean clock arrival, derived in the lane's
# functional constraints from the top's floorplan

[[timing.port]]
name = ["adc_data"]
modes = ["func"]
input_ns = [0.0, 1.050]

[[timing.port]]
name = ["coef_*", "trim_*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = ["smp_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Memories of the top, which the top's bench builds around the lane

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
reason = "each reset pin passes its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_pointer*", "u_fifo.read_pointer*"]
reason = "FIFO pointers in Gray code, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.writer_alive*", "u_fifo.writer_idle*", "u_fifo.reader_run*", "u_fifo.overflow_toggle*"]
reason = "run and idle flags of the reset handshake and the overflow toggle, each held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.words*"]
reason = "FIFO words, read only after the Gray write pointer that shows them has crossed"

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
