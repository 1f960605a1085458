set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach cell $srams {
  read_liberty $kit/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $srams {
  read_lef $kit/sg13g2_sram/lef/$cell.lef
}
read_def $::env(PLACED_DEF)
source $platform/setRC.tcl
read_sdc $::env(PLACED_SDC)
estimate_parasitics -placement
namespace eval ::so {}
source $::env(ACTIVITY)
report_power
