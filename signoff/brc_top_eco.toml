# Wetaskiwin-BRC top level after a metal-only ECO: a copy of the routed top
# changed by eco/brc_top/$list.eco, against the synthesis of the patched
# sources. The top's own limits hold, and the change's file adds what must
# stay as the released top has it.

include = ["signoff/brc_top.limits.toml", "signoff/brc_top.shared.toml", "signoff/brc_top.standard.toml",
  "signoff/brc_top_eco.$list.toml"]
name = "brc_top_eco-$list"
design = "designs/brc_top_eco.json"

[vars]
list = "status_clear"

[files]
synth = "build/brc_top_eco/synth/brc_top.v"
def = "build/brc_top_eco/$list/final/brc_top.def"
gds = "build/brc_top_eco/$list/final/brc_top.gds"

# Hand-off views of the top that is handed off, committed by make
# handoff-views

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