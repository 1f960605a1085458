include = ["signoff/wdf.limits.toml", "signoff/wdf_layout.toml", "signoff/wdf_block.toml"]
design = "build/metal_eco/design.json"
patience = 2

# The kit's density rules on the filled layout of release 1.3, run on their
# own with --only drc. The extra rules stay out, as in the other
# configurations.
[decks]
density = true
extra_rules = false

[vars]
layout = "build/metal_eco/final/wdf.def"
netlist = "build/metal_eco/syn/wdf.v"
stream = "build/flow/results/ihp-sg13g2/wdf/metal_eco/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"
