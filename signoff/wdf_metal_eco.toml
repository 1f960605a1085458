include = ["signoff/wdf.limits.toml", "signoff/wdf_layout.toml"]
design = "build/metal_eco/design.json"
patience = 2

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
