include = ["signoff/wdf_compact.limits.toml", "signoff/wdf_layout.toml", "signoff/wdf_compact_block.toml"]
design = "build/compact/design.json"
patience = 4

# The kit's density rules on the filled layout of release 3.0, run on their
# own with --only drc. The extra rules stay out, as in the other density
# configurations.
[decks]
density = true
extra_rules = false

[vars]
layout = "build/compact/tapeout/final/wdf.def"
netlist = "build/compact/syn/wdf.v"
stream = "build/compact/flow/results/ihp-sg13g2/wdf/tapeout/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"
