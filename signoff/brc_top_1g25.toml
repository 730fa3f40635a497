# Wetaskiwin-BRC top level, 1.25 GHz grade: the implementation's sign-off
# configuration. The top starts from the standard grade's synthesis, and its
# lane is the grade's own.

include = ["signoff/brc_top.limits.toml", "signoff/brc_top.shared.toml"]
name = "brc_top_1g25"
design = "designs/brc_top_1g25.json"

[files]
synth = "build/brc_top/synth/brc_top.v"
def = "build/brc_top_1g25/final/brc_top.def"
gds = "build/brc_top_1g25/final/brc_top.gds"

# Faults

# A skew buffer's read clock that runs whatever its enable, which no port shows, so the bench's
# checkers bound into the SRAM models stand for the bench here, at the grade's clock. The
# command clears GRADE, which make signoff sets for this run, since check-bench-grade is the
# standard grade's make target.
[[fault]]
patch = "tests/faults/skew_read_gate_open.patch"
command = "make GRADE= check-bench-grade"
says = "gated_clock_follows_enable: the SRAM clock rose in a functional cycle"

# The grade's clock: the main mode's first clock, core_clk

[[goal]]
figure = "period_ns"
max = 0.800

# Modes

[[mode]]
name = "func"
sdc = ["constraints/1g25/brc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g25/brc_top.shift.sdc"]

# The lane

[[macro]]
name = "brc_lane"
lef = "build/brc_lane_1g25/views/brc_lane.lef"
gds = "build/brc_lane_1g25/final/brc_lane.gds"
report = "build/lane_signoff_1g25/full/report.json"
lib = { slow = "build/brc_lane_1g25/views/brc_lane_slow.lib", typical = "build/brc_lane_1g25/views/brc_lane_typical.lib", fast = "build/brc_lane_1g25/views/brc_lane_fast.lib" }

# Hand-off views of the grade's top, committed by make handoff-views

[[rebuilt]]
committed = "handoff/1g25/sdc/brc_top.*.sdc"
built = "build/handoff/1g25/sdc/brc_top.*.sdc"

[[rebuilt]]
committed = "handoff/1g25/schedule/brc_top.skew.tcl"
built = "build/handoff/1g25/schedule/brc_top.skew.tcl"

[[rebuilt]]
committed = "handoff/1g25/timing/brc_top.timing.txt"
built = "build/handoff/1g25/timing/brc_top.timing.txt"

[[rebuilt]]
committed = "handoff/1g25/spares/brc_top.spares.txt"
built = "build/handoff/1g25/spares/brc_top.spares.txt"
