# Wetaskiwin-BRC top level: the implementation's sign-off configuration

include = ["signoff/brc_top.limits.toml", "signoff/brc_top.shared.toml", "signoff/brc_top.standard.toml"]
design = "design.json"

[files]
synth = "build/brc_top/synth/brc_top.v"
def = "build/brc_top/final/brc_top.def"
gds = "build/brc_top/final/brc_top.gds"

# Faults

# A skew buffer's read clock that runs whatever its enable, which no port shows, so the bench's
# checkers bound into the SRAM models stand for the bench here
[[fault]]
patch = "tests/faults/skew_read_gate_open.patch"
command = "make check-bench"
says = "gated_clock_follows_enable: the SRAM clock rose in a functional cycle"

# Hand-off views of the top, committed by make handoff-views

[[rebuilt]]
committed = "handoff/sdc/brc_top.*.sdc"
built = "build/handoff/sdc/brc_top.*.sdc"

[[rebuilt]]
committed = "handoff/schedule/brc_top.skew.tcl"
built = "build/handoff/schedule/brc_top.skew.tcl"

[[rebuilt]]
committed = "handoff/timing/brc_top.timing.txt"
built = "build/handoff/timing/brc_top.timing.txt"

[[rebuilt]]
committed = "handoff/spares/brc_top.spares.txt"
built = "build/handoff/spares/brc_top.spares.txt"
