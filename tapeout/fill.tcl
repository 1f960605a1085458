read_db $::env(TAPEOUT_IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set reports $::env(TAPEOUT_REPORTS)
set_thread_count $::env(NUM_CORES)

# ROUTED METAL1
# Decap cells carry Metal1 fingers where filler cells carry only the rails,
# so a decap is kept only where every routed Metal1 shape stays at least the
# M1.b spacing (0.18 um, with a 5 nm margin) clear of its fingers. Special
# vias inside a rail band are part of that rail and are skipped.
set clearance [expr {round(0.185 * $dbu)}]
set bucket [expr {2 * $dbu}]
set first_row [[lindex [$block getRows] 0] getBBox]
set row_base [$first_row yMin]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set rail_half [expr {round(0.22 * $dbu)}]

proc in_rail_band {y_low y_high} {
  set edge [expr {$::row_base + round(double($y_low + $y_high) / 2 / $::row_height - double($::row_base) / $::row_height) * $::row_height}]
  return [expr {$y_low >= $edge - $::rail_half && $y_high <= $edge + $::rail_half}]
}

proc add_obstacle {x_low y_low x_high y_high} {
  set x_low [expr {$x_low - $::clearance}]
  set y_low [expr {$y_low - $::clearance}]
  set x_high [expr {$x_high + $::clearance}]
  set y_high [expr {$y_high + $::clearance}]
  for {set i [expr {$x_low / $::bucket}]} {$i <= $x_high / $::bucket} {incr i} {
    for {set j [expr {$y_low / $::bucket}]} {$j <= $y_high / $::bucket} {incr j} {
      dict lappend ::obstacles $i,$j [list $x_low $y_low $x_high $y_high]
    }
  }
}

proc via_metal1_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::metal1} {
      lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

set obstacles [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set obstacle_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [via_metal1_boxes $via $x $y] {
          lassign $box x_low y_low x_high y_high
          if {![in_rail_band $y_low $y_high]} {
            add_obstacle {*}$box
            incr obstacle_count
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [via_metal1_boxes $via $x $y] {
        add_obstacle {*}$box
        incr obstacle_count
      }
    } elseif {[$shape getTechLayer] eq $metal1} {
      add_obstacle [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      incr obstacle_count
    }
  }
}
puts "Routed Metal1 shapes near cells: $obstacle_count"

# DECAP CELLS
# Filler cells are taken out and the gaps are filled again with decap cells
# where they fit, and the flow's filler cells elsewhere. Each decap that comes
# too close to routed Metal1 is removed, and its gap gets filler cells. No
# other cell moves.
set shapes_of [dict create]
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set fill_masters $::env(FILL_CELLS)

proc master_metal1 {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::metal1} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $::metal1} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc placed_boxes {inst boxes} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set placed {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
    }
    lappend placed [list [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]
  }
  return $placed
}

proc too_close {box} {
  lassign $box x_low y_low x_high y_high
  for {set i [expr {$x_low / $::bucket}]} {$i <= $x_high / $::bucket} {incr i} {
    for {set j [expr {$y_low / $::bucket}]} {$j <= $y_high / $::bucket} {incr j} {
      if {![dict exists $::obstacles $i,$j]} {
        continue
      }
      foreach other [dict get $::obstacles $i,$j] {
        lassign $other o_x_low o_y_low o_x_high o_y_high
        if {$x_low < $o_x_high && $o_x_low < $x_high && $y_low < $o_y_high && $o_y_low < $y_high} {
          return 1
        }
      }
    }
  }
  return 0
}

remove_fillers
filler_placement -prefix DECAP_ [concat $decap_masters $fill_masters]

set kept [dict create]
set dropped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name ni $decap_masters} {
    continue
  }
  if {![dict exists $shapes_of $name]} {
    dict set shapes_of $name [master_metal1 $master]
  }
  set close 0
  foreach box [placed_boxes $inst [dict get $shapes_of $name]] {
    if {[too_close $box]} {
      set close 1
      break
    }
  }
  if {$close} {
    dict incr dropped $name
    odb::dbInst_destroy $inst
  } else {
    dict incr kept $name
  }
}
filler_placement $fill_masters
global_connect

set file [open $reports/decaps.txt w]
foreach name $decap_masters {
  set count_kept [expr {[dict exists $kept $name] ? [dict get $kept $name] : 0}]
  set count_dropped [expr {[dict exists $dropped $name] ? [dict get $dropped $name] : 0}]
  puts $file "$name placed $count_kept dropped $count_dropped"
  puts "$name: $count_kept placed, $count_dropped dropped near routed Metal1"
}
close $file

# METAL FILL
# The fill reaches into the core margin, which Metal2 needs for its density,
# and stops 3 um inside the outline, the TopMetal1 fill's spacing to metal
# (TM1Fil.c), so that no shape of the chip beyond the outline comes too close.
set margin [expr {3 * $dbu}]
set die [$block getDieArea]
density_fill -rules $::env(TAPEOUT_FILL_RULES) -area [list \
  [expr {double([$die xMin] + $margin) / $dbu}] [expr {double([$die yMin] + $margin) / $dbu}] \
  [expr {double([$die xMax] - $margin) / $dbu}] [expr {double([$die yMax] - $margin) / $dbu}]]

set counts [dict create]
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
set file [open $reports/fill_shapes.txt w]
dict for {layer count} $counts {
  puts $file "$layer $count"
}
close $file
if {[dict exists $counts TopMetal2]} {
  error "Fill was drawn on TopMetal2, which the block leaves to the chip."
}
puts "Fill shapes: $counts"

write_db $::env(TAPEOUT_FILL_ODB)
