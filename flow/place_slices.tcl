set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SLICES
# Band path registers in pipeline order, west to east. Each slice is a
# column of its bits, bit 0 to the south, centred at mid-height; a slice
# wider than its column height continues in further columns to the east, one
# for each 16-bit lane of the detector input. The first column sits at a
# fraction of the band buffer's width from its west edge, so the resampler
# output lies under the buffer's write side and the residual and detector
# input on the way to the east edge.
set slices {
  band_pixel        u_resampler/band_pixel_q  0.00  16
  moment_acc0       u_fit/moment_acc0_q       0.15  42
  moment_acc1       u_fit/moment_acc1_q       0.25  42
  moment_acc2       u_fit/moment_acc2_q       0.35  42
  moment_acc3       u_fit/moment_acc3_q       0.45  42
  residual          u_fit/residual_q          1.00  16
  detect_residual   */detect_residual_q       1.15  16
}

set band_buffer {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_band_buffer* [$inst getName]]} {
    set band_buffer $inst
  }
}
if {$band_buffer eq {}} {
  utl::error FLW 931 "Slices: no band buffer."
}
set buffer_x0 [expr {double([[$band_buffer getBBox] xMin]) / $dbu}]
set buffer_width [expr {double([[$band_buffer getBBox] getDX]) / $dbu}]
set middle_y [expr {$core_y0 + round(($core_y1 - $core_y0) / 2.0 / $row_height) * $row_height}]

# Row orientation by row origin, so each register takes the orientation of its row
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

# Names as synthesis writes them: the hierarchy is joined by '.' or '/', and
# the bit index may be escaped.
set plan [open $::env(RESULTS_DIR)/slice_plan.txt w]
puts $plan "# slice bit instance x_um y_um"
set total 0
foreach {slice path fraction column_bits} $slices {
  set pattern [string map {/ {[./]} * .*} $path]
  set bits {}
  set widest 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^(.*\[./\])?${pattern}(_reg)?\\\[(\\d+)\\\]" $name -> - - bit]} {
      lappend bits [list $bit $inst]
      set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
    }
  }
  if {$bits eq {}} {
    utl::error FLW 932 "Slices: no registers match $path."
  }
  set bits [lsort -integer -index 0 $bits]

  # Columns one register wide, two sites apart
  set pitch [expr {double($widest) / $dbu + 2 * $site_width}]
  set x0 [expr {$buffer_x0 + $fraction * $buffer_width}]
  set x0 [expr {$core_x0 + round(($x0 - $core_x0) / $site_width) * $site_width}]
  set rows [expr {min($column_bits, [llength $bits])}]
  set index 0
  foreach entry $bits {
    lassign $entry bit inst
    set x [expr {$x0 + ($index / $column_bits) * $pitch}]
    set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
    set y [expr {$middle_y + ($index % $column_bits - $rows / 2) * $row_height}]
    set origin_y [expr {round($y * $dbu)}]
    $inst setOrient $row_orient($origin_y)
    $inst setLocation [expr {round($x * $dbu)}] $origin_y
    $inst setPlacementStatus FIRM
    puts $plan [format "%s %d %s %.3f %.3f" $slice $bit [$inst getName] $x $y]
    incr index
    incr total
  }
  utl::info FLW 933 [format "Slices: %-16s %3d bits from x %.2f" $slice [llength $bits] $x0]
}
close $plan
utl::info FLW 934 "Slices: $total registers fixed, plan in slice_plan.txt."
