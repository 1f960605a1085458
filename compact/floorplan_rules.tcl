# Floorplan rules of release 3.0, sourced twice by the target check: once
# for the outline, macros and keep-outs, once for the pins.
if {$floorplan_part eq "macros"} {

  # SLOT
  # The chip gives the block 1,700 x 850 um and at most 1,445,000 um2.
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  puts [format "Slot: die %.0f um2 in 1,700 x 850 um" [expr {$die_width * $die_height}]]
  if {$die_width > 1700.0 || $die_height > 850.0 || $die_width * $die_height > 1445000.0} {
    miss [format "die %.2f x %.2f um does not fit the slot" $die_width $die_height]
  }

  # MACROS
  set roles {
    window_buffer   *u_window_buffer*   R0
    column_averages *u_column_averages* R0
    band_buffer     *u_band_buffer*     R0
    history0        *u_history0*        MX
    history1        *u_history1*        MX
    history2        *u_history2*        R0
    history3        *u_history3*        R0
  }
  foreach {role pattern orient} $roles {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      miss "[llength $found] macros match $pattern"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    set macro($role) $inst
    set box($role) [box_of [$inst getBBox]]
    puts [format "Macro: %-16s %-3s at %8.2f %8.2f" $role [$inst getOrient] {*}[lrange $box($role) 0 1]]
    if {[$inst getOrient] ne $orient} {
      miss "$role is [$inst getOrient], not $orient"
    }
    if {![covers [list $core_x0 $core_y0 $core_x1 $core_y1] $box($role)]} {
      miss "$role lies outside the core"
    }
  }
  if {[llength $macros] != 7} {
    miss "[llength $macros] macros, not 7"
  }

  # North row in the two north corners, the history block in the south-east
  # corner with its lower pair on the south edge, and the channel between
  # the pairs at least 50 um tall.
  if {[array size box] == 7} {
    foreach role {window_buffer column_averages} {
      if {$core_y1 - [lindex $box($role) 3] > $row_height} {
        miss "$role is not on the core's north edge"
      }
    }
    if {[lindex $box(window_buffer) 0] - $core_x0 > 1.0 || $core_x1 - [lindex $box(column_averages) 2] > 1.0} {
      miss "the north macros are not in the north corners"
    }
    foreach role {history0 history1} {
      if {[lindex $box($role) 1] - $core_y0 > $row_height} {
        miss "$role is not on the core's south edge"
      }
    }
    set east_channel [flow_setting HISTORY_EAST_CHANNEL]
    foreach role {history1 history3} {
      if {abs($core_x1 - [lindex $box($role) 2] - $east_channel) > 1.0} {
        miss "$role does not leave the east channel of $east_channel um"
      }
    }
    set upper_gap [flow_setting HISTORY_UPPER_GAP]
    set upper_low [expr {$upper_gap - 1.0}]
    set upper_high [expr {$upper_gap + 1.0}]
    foreach {west east low high} [list history0 history1 10.0 20.0 history2 history3 $upper_low $upper_high] {
      set gap [expr {[lindex $box($east) 0] - [lindex $box($west) 2]}]
      if {$gap < $low || $gap > $high} {
        miss [format "gap of %.2f um between %s and %s, not %g to %g" $gap $west $east $low $high]
      }
    }
    set channel [expr {[lindex $box(history2) 1] - [lindex $box(history0) 3]}]
    # The channel holds only the history unit's capture logic, so the
    # free-row density leaves it out.
    lappend row_exclusions [list [lindex $box(history2) 0] [lindex $box(history0) 3] \
      [lindex $box(history3) 2] [lindex $box(history2) 1]]
    puts [format "History channel: %.2f um" $channel]
    if {$channel < 50.0 || [lindex $box(history3) 1] - [lindex $box(history1) 3] != $channel} {
      miss [format "history channel of %.2f um, not one channel of at least 50 um" $channel]
    }
    set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
    if {[lindex $box(band_buffer) 1] < $middle_y || [lindex $box(band_buffer) 3] > [lindex $box(window_buffer) 1]} {
      miss "band buffer is not between mid-height and the north row"
    }
    if {[lindex $box(band_buffer) 2] > [lindex $box(window_buffer) 2] + 1e-3} {
      miss "band buffer reaches under the APB pin gap"
    }
    foreach role [array names box] {
      foreach other [array names box] {
        if {$role < $other && [overlaps $box($role) $box($other)]} {
          miss "$role overlaps $other"
        }
      }
    }
  }

  # KEEP-OUTS
  # Every macro keeps the flow's macro halo, and the gaps inside both history
  # rows are placement blockages. No cell may lie in any of them.
  set hard_blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend hard_blockages [box_of [$blockage getBBox]]
    }
  }
  set keep_outs {}
  set row_halo [lindex [flow_setting MACRO_PLACE_HALO] 0]
  foreach role {window_buffer column_averages band_buffer history0 history1 history2 history3} {
    if {[info exists box($role)]} {
      lappend keep_outs "$role halo" [box_of [$macro($role) getBBox] $row_halo]
    }
  }
  foreach {west east} {history0 history1 history2 history3} {
    if {[info exists box($west)] && [info exists box($east)]} {
      lappend keep_outs "gap $west $east" [list [lindex $box($west) 2] [lindex $box($west) 1] \
        [lindex $box($east) 0] [lindex $box($west) 3]]
    }
  }
  foreach {name region} $keep_outs {
    set clipped [list [expr {max($core_x0, [lindex $region 0])}] [expr {max($core_y0, [lindex $region 1])}] \
      [expr {min($core_x1, [lindex $region 2])}] [expr {min($core_y1, [lindex $region 3])}]]
    set held 0
    foreach blockage $hard_blockages {
      if {[covers $blockage $clipped]} {
        set held 1
      }
    }
    if {!$held} {
      miss "no placement blockage covers the $name"
    }
    set intruders 0
    foreach inst $cells {
      if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $clipped]} {
        incr intruders
      }
    }
    if {$intruders > 0} {
      miss "$intruders cells in the $name"
    }
    puts [format "Keep-out: %-24s %s" $name [expr {$held && !$intruders ? "held" : "broken"}]]
  }

} else {

  # PIN POSITIONS
  # pix_in on the band path at mid-height, the east pins between the history
  # block and the column averages, the APB pins in the gap of the north row,
  # and every south pin west of the history block.
  set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
  if {[info exists pins_on(west)]} {
    set along [lmap name $pins_on(west) {set position($name)}]
    if {abs(([tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]) / 2.0 - $middle_y) > 5.0} {
      miss "the pixel input pins are not centred at mid-height"
    }
  }
  if {[array size box] == 7} {
    foreach name [expr {[info exists pins_on(east)] ? $pins_on(east) : {}}] {
      if {$position($name) < [lindex $box(history2) 3] + $row_halo
          || $position($name) > [lindex $box(column_averages) 1] - $row_halo} {
        miss "pin $name lies beside a macro on the east edge"
      }
    }
    foreach name [expr {[info exists pins_on(north)] ? $pins_on(north) : {}}] {
      if {$position($name) < [lindex $box(window_buffer) 2] + $row_halo
          || $position($name) > [lindex $box(column_averages) 0] - $row_halo} {
        miss "pin $name lies over a north macro"
      }
    }
    foreach name [expr {[info exists pins_on(south)] ? $pins_on(south) : {}}] {
      if {$position($name) > [lindex $box(history0) 0] - $row_halo} {
        miss "pin $name lies under the history block"
      }
    }
  }
  if {![info exists position(pix_clk)]} {
    miss "pix_clk has no pin"
  }
}
