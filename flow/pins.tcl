set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set middle_x [expr {($die_x0 + $die_x1) / 2.0}]
set middle_y [expr {($die_y0 + $die_y1) / 2.0}]

# Ports of each bus in bit order, lowest bit first
proc ::wdf_port_bits {block bases} {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {$bits eq {}} {
      utl::error FLW 911 "Pins: no port $base."
    }
    lappend names {*}[lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  }
  return $names
}

# Pins in a line from (x, y) in steps of (step_x, step_y)
proc ::wdf_place_line {names layer x y step_x step_y} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# PIN ORDER
# West and east pins run south to north, north and south pins west to east.
set west [wdf_port_bits $block {pix_in_tdata pix_in_tvalid pix_in_tuser pix_in_tlast}]
set east [wdf_port_bits $block {band_out_tdata band_out_tuser band_out_tvalid band_out_tlast
  seam_out_tdata seam_out_tuser seam_out_tvalid}]
set north [wdf_port_bits $block {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr
  apb_pwdata apb_prdata apb_pready apb_pslverr}]
set south_west [wdf_port_bits $block {scan_in test_mode scan_en pix_rst_n}]
set south_east [wdf_port_bits $block {scan_out}]

# WEST AND EAST EDGES
# Pins are centred on the band path at mid-height, six Metal3 tracks apart.
set pitch [expr {6 * 0.42}]
foreach {names x} [list $west $die_x0 $east $die_x1] {
  set y [expr {round(($middle_y - ([llength $names] - 1) * $pitch / 2.0) / 0.42) * 0.42}]
  wdf_place_line $names Metal3 $x $y 0.0 $pitch
}

# NORTH EDGE
set pitch [expr {4 * 0.48}]
set x [expr {round(($middle_x - ([llength $north] - 1) * $pitch / 2.0) / 0.48) * 0.48}]
wdf_place_line $north Metal2 $x $die_y1 $pitch 0.0

# SOUTH EDGE
# pix_clk takes the centre of the gap in the south macro row.
set pitch [expr {8 * 0.48}]
set x [expr {round($middle_x / 0.48) * 0.48 - [llength $south_west] * $pitch}]
set south [concat $south_west pix_clk $south_east]
wdf_place_line $south Metal2 $x $die_y0 $pitch 0.0

# CHECK AND REPORT
set ordered [concat $west $east $north $south]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $ordered [$bterm getName]] < 0} {
    utl::error FLW 912 "Pins: port [$bterm getName] has no place in the pin order."
  }
}

set report [open $::env(REPORTS_DIR)/pin_order.txt w]
puts $report [format "%-6s %-5s %-22s %10s %10s" edge order pin x_um y_um]
foreach {edge names} [list west $west east $east north $north south $south] {
  set order 0
  foreach name $names {
    set box [[$block findBTerm $name] getBBox]
    puts $report [format "%-6s %-5d %-22s %10.2f %10.2f" $edge $order $name \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr order
  }
}
close $report
utl::info FLW 913 "Pins: [llength $ordered] ports placed, order in pin_order.txt."
