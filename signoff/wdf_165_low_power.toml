include = ["signoff/wdf_165_low_power.limits.toml", "signoff/wdf_165_layout.toml", "signoff/wdf_block.toml"]
design = "build/low_power_165/design.json"
patience = 4

# Release 2.1 is a new layout of the release 1.4 function at the 165 MHz
# grade's clock. Its whole run includes the IHP deck's extra rules, as for
# releases 1.2, 1.3, 1.4 and 2.0.

[vars]
layout = "build/low_power_165/tapeout/final/wdf.def"
netlist = "build/low_power_165/syn/wdf.v"
stream = "build/low_power_165/flow/results/ihp-sg13g2/wdf/tapeout/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"
