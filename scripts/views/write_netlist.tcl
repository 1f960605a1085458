read_db $::env(RESULTS_DIR)/6_final.odb

# Only cells without a signal pin (fill and decap) are left out. Antenna
# diodes stay, because the SPEF names their pins and a layout-versus-netlist
# check counts their devices.
set no_signal {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {[lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}] eq ""} {
      lappend no_signal [$master getName]
    }
  }
}
puts "left out: $no_signal"
write_verilog -remove_cells $no_signal $::env(VIEWS_DIR)/wdf.v
