include = ["signoff/wdf_low_power.limits.toml", "signoff/wdf_layout.toml", "signoff/wdf_block.toml"]
design = "build/low_power/design.json"
patience = 4

# Release 1.4 is a new layout of the release 1.3 function with more clock
# gates (eco/wdf_1_4.patch), half-up roundings and the STATUS pair
# (eco/wdf_1_4_rounding_status.patch). Its whole run includes the IHP
# deck's extra rules, as for releases 1.2, 1.3 and 2.0.

[vars]
layout = "build/low_power/tapeout/final/wdf.def"
netlist = "build/low_power/syn/wdf.v"
stream = "build/low_power/flow/results/ihp-sg13g2/wdf/tapeout/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"
