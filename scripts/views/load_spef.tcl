set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBRARIES AND DESIGN
puts "=== libraries"
read_liberty $::env(CELL_LIBERTY_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $srams/${cell}_slow_1p08V_125C.lib
}
puts "=== netlist"
read_verilog $::env(VIEW_NETLIST)
link_design wdf
puts "=== parasitics"
read_spef $::env(VIEW_SPEF)

# UNANNOTATED DRIVERS
# Each driver without parasitics is listed with the number of pins and ports
# on its net besides itself.
puts "=== unannotated"
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set kind driver
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count partial]} {
    set kind [expr {$partial eq "" ? "driver" : "partial"}]
    puts "found $kind $count"
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    puts "unknown $name"
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  set others 0
  # An open output (a spare cell's) has no net, which reads as NULL.
  if {$net ne "" && $net ne "NULL"} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  puts "$kind $name $others"
}

# CELLS
puts "=== cells"
puts "cells [llength [get_cells *]]"
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_antenna*" *] {
  puts "diode [get_full_name $cell] [get_property $cell ref_name]"
}
puts "=== end"
