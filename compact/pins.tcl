source [file join [file dirname [info script]] macro_plan.tcl]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Ports of each bus in bit order, lowest bit first
proc ::compact_port_bits {block bases} {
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
      utl::error FLW 952 "Pins: no port $base."
    }
    lappend names {*}[lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  }
  return $names
}

proc ::compact_place_line {names layer x y step_x step_y} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# PIN ORDER
# The order of releases 1.0 to 2.1: west and east pins south to north, north
# and south pins west to east.
set west [compact_port_bits $block {pix_in_tdata pix_in_tvalid pix_in_tuser pix_in_tlast}]
set east [compact_port_bits $block {band_out_tdata band_out_tuser band_out_tvalid band_out_tlast
  seam_out_tdata seam_out_tuser seam_out_tvalid}]
set north [compact_port_bits $block {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr
  apb_pwdata apb_prdata apb_pready apb_pslverr}]
set south_west [compact_port_bits $block {scan_in test_mode scan_en pix_rst_n}]
set south_east [compact_port_bits $block {scan_out}]
set south [concat $south_west pix_clk $south_east]

# Planned macro sites, since the macros are placed after the pins
set window [compact_box window_buffer 0]
set averages [compact_box column_averages 0]
set history_west [compact_box history0 0]
set history_top [lindex [compact_box history2 0] 3]

# WEST EDGE
# Centred on the band path at mid-height, six Metal3 tracks apart.
set pitch [expr {6 * 0.42}]
set y [expr {round(($middle_y - ([llength $west] - 1) * $pitch / 2.0) / 0.42) * 0.42}]
compact_place_line $west Metal3 $die_x0 $y 0.0 $pitch

# EAST EDGE
# Metal3 cannot cross the history block or the column averages, so the pins
# lie between their halos, at the same pitch. The band output, lowest in the
# order, starts just above the history block and so runs along the band path.
set low [expr {$history_top + $halo + $pitch}]
set high [expr {[lindex $averages 1] - $halo - $pitch}]
set span [expr {([llength $east] - 1) * $pitch}]
if {$high - $low < $span} {
  utl::error FLW 953 [format "Pins: %.1f um between the history block and the column averages, %.1f um needed." \
    [expr {$high - $low}] $span]
}
set y [expr {ceil(max($low, $middle_y - $span / 2.0) / 0.42) * 0.42}]
compact_place_line $east Metal3 $die_x1 $y 0.0 $pitch

# NORTH EDGE
# Centred in the gap between the two north macros, four Metal2 tracks apart.
set pitch [expr {4 * 0.48}]
set gap_middle [expr {([lindex $window 2] + [lindex $averages 0]) / 2.0}]
set span [expr {([llength $north] - 1) * $pitch}]
if {[lindex $averages 0] - [lindex $window 2] - 2 * $halo < $span} {
  utl::error FLW 954 "Pins: the APB pins do not fit between the north macros."
}
set x [expr {round(($gap_middle - $span / 2.0) / 0.48) * 0.48}]
compact_place_line $north Metal2 $x $die_y1 $pitch 0.0

# SOUTH EDGE
# West of the history block, whose Metal4 bars leave no way in from the south
# edge under it, centred on the macro-free south-west quarter with the input
# stage and tracker. Nearer the block, the clock and scan nets took the same
# upright tracks as the history channel's nets along its west side.
set pitch [expr {8 * 0.48}]
set quarter_middle [expr {([lindex $history_west 0] - $halo + $die_x0) / 2.0}]
set x [expr {round(($quarter_middle - ([llength $south] - 1) * $pitch / 2.0) / 0.48) * 0.48}]
compact_place_line $south Metal2 $x $die_y0 $pitch 0.0

# CHECK AND REPORT
set ordered [concat $west $east $north $south]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $ordered [$bterm getName]] < 0} {
    utl::error FLW 955 "Pins: port [$bterm getName] has no place in the pin order."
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
utl::info FLW 956 "Pins: [llength $ordered] ports placed, order in pin_order.txt."
