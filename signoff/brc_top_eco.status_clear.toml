# Release 1.2: the clear of STATUS.bad_headers and the metal revision in ID,
# made from spare cells in metal alone. Every cell of the released top, fill
# included, stays where it stands.

[frozen]
start = "build/brc_top/final/brc_top.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
