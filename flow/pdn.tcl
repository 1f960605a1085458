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
# The strap pitch is set by the drop between straps, in the rail segments and
# via stacks. With every input toggling at 0.2 per cycle (146 mW at the
# typical corner, until the workload's own activity is measured) the routed
# design dropped 2.8% at a pitch of 100.8 um and 0.7% at 50.4 um, which
# leaves most of the 3% limit to the chip above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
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
