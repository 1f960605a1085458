# Floorplan rules of the outline of releases 1.0 to 2.1, sourced twice by
# the target check: once for the macros and keep-outs, once for the pins.
if {$floorplan_part eq "macros"} {
  # MACROS
  set roles {
    window_buffer   *u_window_buffer*   R0
    column_averages *u_column_averages* R0
    band_buffer     *u_band_buffer*     R0
    history0        *u_history0*        MX
    history1        *u_history1*        MX
    history2        *u_history2*        MX
    history3        *u_history3*        MX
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
  if {[array size box] == 7} {
    foreach role {window_buffer column_averages} {
      if {$core_y1 - [lindex $box($role) 3] > $row_height} {
        miss "$role is not on the core's north edge"
      }
    }
    foreach role {history0 history1 history2 history3} {
      if {[lindex $box($role) 1] - $core_y0 > $row_height} {
        miss "$role is not on the core's south edge"
      }
    }
    if {[lindex $box(window_buffer) 0] > [lindex $box(column_averages) 0]} {
      miss "window buffer lies east of the column averages"
    }
    foreach {west east} {history0 history1 history1 history2 history2 history3} {
      if {[lindex $box($west) 2] > [lindex $box($east) 0]} {
        miss "$west does not lie west of $east"
      }
    }
    foreach {west east} {history0 history1 history2 history3} {
      set gap [expr {[lindex $box($east) 0] - [lindex $box($west) 2]}]
      if {$gap < 10.0 || $gap > 20.0} {
        miss [format "gap of %.2f um between %s and %s, not 10 to 20" $gap $west $east]
      }
    }
    set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
    if {[lindex $box(band_buffer) 1] < $middle_y || [lindex $box(band_buffer) 3] > [lindex $box(window_buffer) 1]} {
      miss "band buffer is not between mid-height and the north row"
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
  # The band buffer keeps a 20 um halo, the row macros the flow's macro halo,
  # and the gaps inside the south row are hard blockages. No cell may lie in
  # any of them.
  set hard_blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend hard_blockages [box_of [$blockage getBBox]]
    }
  }
  set keep_outs {}
  if {[info exists box(band_buffer)]} {
    lappend keep_outs "band buffer halo" [box_of [$macro(band_buffer) getBBox] 20.0]
  }
  set row_halo [lindex [flow_setting MACRO_PLACE_HALO] 0]
  foreach role {window_buffer column_averages history0 history1 history2 history3} {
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
      miss "no hard placement blockage covers the $name"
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
  set middle_x [expr {($die_x0 + $die_x1) / 2.0}]
  if {![info exists position(pix_clk)] || abs($position(pix_clk) - $middle_x) > 5.0} {
    miss "pix_clk is not at the centre of the south edge"
  }
  if {[info exists pins_on(north)]} {
    set sum 0.0
    foreach name $pins_on(north) {
      set sum [expr {$sum + $position($name)}]
    }
    if {abs($sum / [llength $pins_on(north)] - $middle_x) > 0.05 * ($die_x1 - $die_x0)} {
      miss "the APB pins are not centred on the north edge"
    }
  }
}
