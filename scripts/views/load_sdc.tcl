set views $::env(VIEWS_DIR)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBRARIES AND DESIGN
puts "=== libraries"
read_liberty $::env(CELL_LIBERTY_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $srams/${cell}_slow_1p08V_125C.lib
}
read_verilog $views/wdf.v
link_design wdf
puts "=== parasitics"
read_spef $views/wdf.spef

# CONSTRAINTS
puts "=== constraints"
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  puts "Error: read_sdc stopped: $message"
}
puts "=== setup"
check_setup -verbose

# CLOCKS
puts "=== report"
foreach clock [all_clocks] {
  set registers [llength [all_registers -clock $clock]]
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  puts "clock [get_name $clock] [get_property $clock period] $registers [join $sources ,]"
}

# PORTS
source [file join [file dirname [info script]] port_slack.tcl]
print_port_slacks port

puts "=== end"
