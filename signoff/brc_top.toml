# Wetaskiwin-BRC top level: the implementation's sign-off configuration

include = ["signoff/brc_top.limits.toml", "signoff/brc_top.shared.toml"]
design = "design.json"

[files]
synth = "build/brc_top/synth/brc_top.v"
def = "build/brc_top/final/brc_top.def"
gds = "build/brc_top/final/brc_top.gds"
