include = ["signoff/wdf_165_low_power.limits.toml", "signoff/wdf_165_layout.toml", "signoff/wdf_block.toml"]
design = "build/low_power_165/design.json"
patience = 4

# The kit's density rules on the filled layout of release 2.1, run on their
# own with --only drc. The extra rules stay out, as in the other
# density configurations.
[decks]
density = true
extra_rules = false

[vars]
layout = "build/low_power_165/tapeout/final/wdf.def"
netlist = "build/low_power_165/syn/wdf.v"
stream = "build/low_power_165/flow/results/ihp-sg13g2/wdf/tapeout/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"
