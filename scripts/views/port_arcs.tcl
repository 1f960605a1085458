set views $::env(VIEWS_DIR)
set corner $::env(ARC_CORNER)
set cells $::env(CELL_LIBERTY_DIR)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

switch -- $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "port arcs: no corner $corner" }
}

# DESIGN
# The model side sees the block through its abstract and its timing model
# alone, in a top of its own.
read_liberty $cells/sg13g2_stdcell_$cell_corner.lib
if {$::env(ARC_SIDE) eq "model"} {
  read_lef $::env(CELL_LEF_DIR)/sg13g2_tech.lef
  read_lef $::env(CELL_LEF_DIR)/sg13g2_stdcell.lef
  read_lef $views/wdf.lef
  read_liberty $::env(ARC_LIBERTY)
  read_verilog $::env(ARC_TOP)
  link_design wdf_top
} else {
  foreach cell {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $srams/${cell}_$sram_corner.lib
  }
  read_verilog $views/wdf.v
  link_design wdf
  read_spef $views/wdf.spef
}

# BUDGETS
# The top has no tree of its own, so its clocks are propagated as well.
# With ideal clocks the timer takes the model's clock tree path out of every
# check at the block, as for a top before its tree is built.
read_sdc $::env(ARC_BUDGETS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] port_slack.tcl]
puts "=== slacks"
print_port_slacks arc
puts "=== end"
