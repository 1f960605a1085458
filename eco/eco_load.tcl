set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# LIBRARIES
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libs $corner] cell_lib sram_corner
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  foreach cell $sram_cells {
    read_liberty -corner $corner $sram_dir/${cell}_$sram_corner.lib
  }
}

# DESIGN
read_db $::env(ECO_IN_ODB)
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
