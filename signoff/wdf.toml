include = ["signoff/wdf.limits.toml", "signoff/wdf_layout.toml", "signoff/wdf_block.toml"]
design = "design.json"
patience = 2

# The extra rules of the IHP deck take over an hour at this size and run on
# one core, so the whole run leaves them out.
[decks]
extra_rules = false

[vars]
layout = "build/final/wdf.def"
netlist = "build/syn/wdf.v"
stream = "build/flow/results/ihp-sg13g2/wdf/base/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"
