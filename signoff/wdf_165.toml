include = ["signoff/wdf_165.limits.toml", "signoff/wdf_165_layout.toml", "signoff/wdf_block.toml"]
design = "build/grade_165/design.json"
patience = 4

# The 165 MHz grade is a new layout of the release 1.3 function. Its whole
# run includes the IHP deck's extra rules, as for releases 1.2 and 1.3.

[vars]
layout = "build/grade_165/tapeout/final/wdf.def"
netlist = "build/grade_165/syn/wdf.v"
stream = "build/grade_165/flow/results/ihp-sg13g2/wdf/tapeout/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"
