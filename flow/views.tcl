set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# One corner alone is loaded. With both loaded, the fast view took the slow
# corner's clock to output, which would hide hold misses at the chip level.
switch -- $corner {
  slow { set cell_lib sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "Views: no corner $corner" }
}
read_liberty $platform/lib/$cell_lib.lib
foreach cell {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${cell}_$sram_corner.lib
}

# DESIGN
# The constraints carry no driving cell, which the model would count into
# every input arc.
read_db $results/6_final.odb
read_sdc $views/wdf.sdc
source $platform/setRC.tcl
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# TIMER SETTINGS
# The model must time its arcs as sign-off times the netlist. The settings
# that this takes are those of the timer in use.
source $::env(VIEW_TIMER_SETTINGS)

# TIMING MODEL
# The model is written with the tree inside it, so the source latency that
# the port budgets add is taken out.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model $views/wdf_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wdf.lef
}
