include = ["signoff/wdf_compact.limits.toml", "signoff/wdf_layout.toml", "signoff/wdf_compact_block.toml"]
design = "build/compact/design.json"
patience = 4

# Release 3.0 is the release 1.4 function on the smaller outline of a second
# chip's slot, with its own floorplan, pins and feed points. Its whole run
# includes the IHP deck's extra rules, as for releases 1.2 to 2.1.

[vars]
layout = "build/compact/tapeout/final/wdf.def"
netlist = "build/compact/syn/wdf.v"
stream = "build/compact/flow/results/ihp-sg13g2/wdf/tapeout/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"
