set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAM clock pins are taken off pix_clk before the tree is built, so that
# the tree balances the registers alone. The clock script hangs them back on
# the tree ahead of the registers.
set ::wdf_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 961 "Clock tree: [$inst getName]/$pin is not connected."
    }
    lappend ::wdf_sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 962 "Clock tree: [llength $::wdf_sram_clock_pins] SRAM clock pins held off the tree."
