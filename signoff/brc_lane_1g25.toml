# Wetaskiwin-BRC band lane, 1.25 GHz grade: the implementation's sign-off
# configuration. The lane is synthesized with the standard grade's settings
# and laid out with constraints of its own.

include = "signoff/brc_lane.limits.toml"
name = "brc_lane_1g25"
design = "designs/brc_lane_1g25.json"

[files]
synth = "build/brc_lane_1g25/synth/brc_lane.v"
def = "build/brc_lane_1g25/final/brc_lane.def"
gds = "build/brc_lane_1g25/final/brc_lane.gds"

# The grade's clock: the main mode's first clock, core_clk

[[goal]]
figure = "period_ns"
max = 0.800

# Modes

[[mode]]
name = "func"
sdc = ["constraints/1g25/brc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g25/brc_lane.shift.sdc"]

# Drivers and loads of every port, as at the top

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Port budgets against the mean clock arrival, derived in the grade's
# functional constraints from the top's floorplan at 800 ps

[[timing.port]]
name = ["adc_data"]
modes = ["func"]
input_ns = [0.0, 1.050]

[[timing.port]]
name = ["coef_*", "trim_*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["smp_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.480]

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

# Hand-off views of the grade, committed by make handoff-views

[[rebuilt]]
committed = "handoff/1g25/lef/brc_lane.lef"
built = "build/handoff/1g25/lef/brc_lane.lef"

[[rebuilt]]
committed = "handoff/1g25/lib/brc_lane_*.lib"
built = "build/handoff/1g25/lib/brc_lane_*.lib"

[[rebuilt]]
committed = "handoff/1g25/sdc/brc_lane.*.sdc"
built = "build/handoff/1g25/sdc/brc_lane.*.sdc"

[[rebuilt]]
committed = "handoff/1g25/schedule/brc_lane.skew.tcl"
built = "build/handoff/1g25/schedule/brc_lane.skew.tcl"

[[rebuilt]]
committed = "handoff/1g25/timing/brc_lane.timing.txt"
built = "build/handoff/1g25/timing/brc_lane.timing.txt"

[[rebuilt]]
committed = "handoff/1g25/spares/brc_lane.spares.txt"
built = "build/handoff/1g25/spares/brc_lane.spares.txt"
