include = ["signoff/wdf.limits.toml", "signoff/wdf_layout.toml", "signoff/wdf_block.toml"]
design = "build/metal_eco/design.json"
# The rtl check took 617 s on an otherwise idle machine, and 2,498 to 3,587 s
# in runs that shared the machine with other sign-off runs, where it read the
# RTL a second way and failed to pair the solve's registers. Which time-out
# decides that is not known, so every time-out of the run gets twice the room.
patience = 4

[vars]
layout = "build/metal_eco/final/wdf.def"
netlist = "build/metal_eco/syn/wdf.v"
stream = "build/flow/results/ihp-sg13g2/wdf/metal_eco/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

# A threshold of 0 turns a detector's flag off in release 1.3, and every
# threshold from 1 up flags as before.
[[goal]]
figure = "bench_zero_threshold_flags"
max = 0

[[goal]]
figure = "bench_threshold_one_flags"
min = 1

[[goal]]
figure = "bench_centre_error_max_lsb"
max = 1

# Release 1.3 changes the metal and via masks of the routed, filled layout of
# release 1.2 and nothing else: no cell, filler, decap or fill of the base
# layers moves, and the grid layers keep every shape.
[frozen]
start = "build/tapeout/final/wdf.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Metal5", "TopMetal1", "Via4", "TopVia1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Bound from the patch plan (specification, Metal-only change of release
# 1.3): 20 new nets, 21 nets that gain one pin each, the 3 nets that lose a
# register's data pin, and the tie nets of the 20 spares, at most 26. That is
# 70 nets; 10 more leave room for a tie net more per cluster when a spare
# choice changes.
[[goal]]
figure = "nets_rerouted"
max = 80
