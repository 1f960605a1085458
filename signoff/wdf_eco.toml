include = ["signoff/wdf.limits.toml", "signoff/wdf_layout.toml"]
design = "build/eco/design.json"
patience = 2

[vars]
layout = "build/eco/final/wdf.def"
netlist = "build/eco/syn/wdf.v"
stream = "build/flow/results/ihp-sg13g2/wdf/eco/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

# Release 1.1 starts from the routed layout of release 1.0. Only the cells of
# the changed cone may go, and every other start cell keeps its place.
[frozen]
start = "build/final/wdf.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells listed are the gates of the old base offset cone, and the buffers and diodes on its nets, which the ECO removes once the new cone drives the changed registers"
# FROZEN EXCEPTIONS
except = []
# END FROZEN EXCEPTIONS
