set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set row_gap 15.0               ;# between neighbours in a row
set row_halo [lindex $::env(MACRO_PLACE_HALO) 0]
set band_buffer_halo 20.0
set band_path_half_height [expr {21 * $row_height}]  ;# 42-bit accumulator slice

# MACROS BY ROLE
set roles {
  window_buffer   *u_window_buffer*
  column_averages *u_column_averages*
  band_buffer     *u_band_buffer*
  history0        *u_history0*
  history1        *u_history1*
  history2        *u_history2*
  history3        *u_history3*
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {role pattern} $roles {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "Macros: [llength $found] instances match $pattern."
  }
  set macro($role) [lindex $found 0]
}
if {[llength $macros] != [llength [array names macro]]} {
  utl::error FLW 922 "Macros: [llength $macros] in the netlist, [llength [array names macro]] planned."
}

# Lower left corner snapped to the site and row grid
proc ::wdf_place_macro {inst x y orient} {
  upvar 1 dbu dbu core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 923 [format "Macros: %-42s %-3s at %8.2f %8.2f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

proc ::wdf_size {inst} {
  upvar 1 dbu dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# NORTH ROW
# Window buffer in the north-west above the input and tracker, column
# averages in the north-east above the linear detector, and the APB pins in
# the gap between them. Pins face south into the core.
lassign [wdf_size $macro(window_buffer)] width height
set north_y [expr {$core_y1 - $height}]
wdf_place_macro $macro(window_buffer) $core_x0 $north_y R0
lassign [wdf_size $macro(column_averages)] width height
wdf_place_macro $macro(column_averages) [expr {$core_x1 - $width}] $north_y R0

# SOUTH ROW
# Two pairs of history memories, mirrored so that their pins face north, with
# the pix_clk pins in the gap at the centre.
lassign [wdf_size $macro(history0)] width height
set pair_width [expr {2 * $width + $row_gap}]
if {$core_x1 - $core_x0 - 2 * $pair_width < 60.0} {
  utl::error FLW 924 "Macros: the south row leaves no room for the pix_clk pins."
}
set east_x [expr {$core_x1 - $width}]
wdf_place_macro $macro(history0) $core_x0 $core_y0 MX
wdf_place_macro $macro(history1) [expr {$core_x0 + $width + $row_gap}] $core_y0 MX
wdf_place_macro $macro(history2) [expr {$east_x - $width - $row_gap}] $core_y0 MX
wdf_place_macro $macro(history3) $east_x $core_y0 MX

# BAND BUFFER
# Centred in the core, just north of the band path slices at mid-height, pins
# facing south onto them. It stays upright so that its Metal4 supply bars run
# across the Metal5 straps of its grid.
lassign [wdf_size $macro(band_buffer)] width height
set middle_y [expr {$core_y0 + round(($core_y1 - $core_y0) / 2.0 / $row_height) * $row_height}]
wdf_place_macro $macro(band_buffer) [expr {($core_x0 + $core_x1 - $width) / 2.0}] \
  [expr {$middle_y + $band_path_half_height + $band_buffer_halo + $row_height}] R0

# KEEP-OUTS
# Hard blockages fill the gaps inside a row, where nothing would route, and
# hold cells off each macro's edges.
proc ::wdf_box {inst margin} {
  upvar 1 dbu dbu core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1
  set box [$inst getBBox]
  return [list [expr {max($core_x0, double([$box xMin]) / $dbu - $margin)}] \
    [expr {max($core_y0, double([$box yMin]) / $dbu - $margin)}] \
    [expr {min($core_x1, double([$box xMax]) / $dbu + $margin)}] \
    [expr {min($core_y1, double([$box yMax]) / $dbu + $margin)}]]
}

foreach {west east} [list $macro(history0) $macro(history1) $macro(history2) $macro(history3)] {
  set west_box [wdf_box $west 0]
  set east_box [wdf_box $east 0]
  create_blockage -region [list [lindex $west_box 2] [lindex $west_box 1] \
    [lindex $east_box 0] [lindex $west_box 3]]
}
foreach role {window_buffer column_averages history0 history1 history2 history3} {
  create_blockage -region [wdf_box $macro($role) $row_halo]
}
create_blockage -region [wdf_box $macro(band_buffer) $band_buffer_halo]
