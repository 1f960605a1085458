# GLOBAL CONNECTIONS
# The SRAM array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The chip lands on the TopMetal1 straps from TopMetal2, so the straps are
# the block's supply pins and no ring is drawn.
#
# Strap pitch, estimated before power is measured: about 60 mW in all, of
# which 35 mW in the cells, gives 23 mA/mm2 in the logic at 1.2 V. Between
# straps P apart a Metal1 rail (0.44 um, 0.31 ohm/um) carries 87 nA/um and
# drops 87e-9 * 0.31 * (P/2)^2 / 2 = 0.03 mV at P = 100.8 um, and each via
# stack carries under 10 uA. The drop stays far under the 36 mV limit, so
# the pitch is set wide, to keep the via stacks out of the signal tracks,
# and still crosses every SRAM with at least four straps of each net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross the upright Metal4 supply bars of each SRAM and take
# them up to the TopMetal1 straps. Metal5 is the only signal layer over the
# SRAMs, so the straps are few and narrow.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 33.6 -offset 8.4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
