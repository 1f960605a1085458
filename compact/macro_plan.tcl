# Macro sites of release 3.0's floorplan, in microns, as role -> {instance
# orient x0 y0 x1 y1}. The macro script places the macros at these sites, and
# the pin script, which runs before it, reads them.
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

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set lower_gap 15.0                               ;# hard blockage, nothing routes there
set upper_gap $::env(HISTORY_UPPER_GAP)          ;# open to routing out of the channel
set channel $::env(HISTORY_CHANNEL)              ;# between the two history rows
set east_channel $::env(HISTORY_EAST_CHANNEL)    ;# between the block and the east core edge
set band_path_half_height [expr {21 * $row_height}]
set middle_y [expr {$core_y0 + round(($core_y1 - $core_y0) / 2.0 / $row_height) * $row_height}]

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
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 941 "Macros: [llength $found] instances match $pattern."
  }
  set inst [$block findInst [lindex $found 0]]
  set master [$inst getMaster]
  set size($role) [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  set instance($role) $inst
}
if {[llength $macros] != [array size instance]} {
  utl::error FLW 942 "Macros: [llength $macros] in the netlist, [array size instance] planned."
}

set ::compact_plan [dict create]

# Lower left corner, rounded down to the site and row grid
proc ::compact_site {role x y orient} {
  upvar 1 core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height size size instance instance
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  lassign $size($role) width height
  dict set ::compact_plan $role [list $instance($role) $orient $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# NORTH ROW
# Window buffer in the north-west corner over the input and tracker, column
# averages in the north-east corner over the linear detector, pins facing
# south. The APB pins use the gap between them.
lassign $size(window_buffer) width height
compact_site window_buffer $core_x0 [expr {$core_y1 - $height}] R0
lassign $size(column_averages) width height
compact_site column_averages [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0

# HISTORY BLOCK
# The residual stage writes the four history memories and the round detector
# and output stage read them, all in the east half, so they form a 2 x 2
# block in the south-east corner. The lower pair is mirrored and the upper
# pair upright, so that all pins face the channel between them, where the
# capture registers sit. The channel's nets leave by its west mouth, by the
# gap between the upper pair, which the round detector sits above, and by
# its east mouth, which opens into a vertical channel along the east core
# edge up to the output stage.
lassign $size(history0) width height
set east_x [expr {$core_x1 - $east_channel - $width}]
set upper_y [expr {$core_y0 + $height + $channel}]
compact_site history1 $east_x $core_y0 MX
compact_site history0 [expr {$east_x - $lower_gap - $width}] $core_y0 MX
compact_site history3 $east_x $upper_y R0
compact_site history2 [expr {$east_x - $upper_gap - $width}] $upper_y R0

# BAND BUFFER
# Upright just north of the band path slices at mid-height, pins facing south
# onto them, under the window buffer. It keeps the macro halo from the top
# slice row, so that six rows remain under the window buffer for its read
# capture registers. The slices' columns are set from its west edge: the
# detector input columns start 1.15 buffer widths east of it and run for
# eight 16-bit columns of 17.76 um (a scan flip-flop and two sites). They
# end 20 um west of the history block's halo, so that their nets into the
# history channel do not all climb along the block's west side.
lassign $size(band_buffer) width height
set history_west [lindex [dict get $::compact_plan history2] 2]
set detector_end [expr {$history_west - $halo - 20.0}]
compact_site band_buffer [expr {$detector_end - 8 * 17.76 - 1.15 * $width}] \
  [expr {$middle_y + $band_path_half_height + $halo + $row_height}] R0

# Box of a role grown by a margin and clipped to the core
proc ::compact_box {role margin} {
  upvar 1 core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1
  lassign [dict get $::compact_plan $role] inst orient x0 y0 x1 y1
  return [list [expr {max($core_x0, $x0 - $margin)}] [expr {max($core_y0, $y0 - $margin)}] \
    [expr {min($core_x1, $x1 + $margin)}] [expr {min($core_y1, $y1 + $margin)}]]
}
