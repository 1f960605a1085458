read_db $::env(TAPEOUT_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TAPEOUT_REPORTS)
set_thread_count $::env(NUM_CORES)
set start_time [clock seconds]

# CLUSTER CONTENTS
# Every grid point gets the basic set. Where the logic around it is denser
# than the median, the full set adds the rest of the mix and a second
# flip-flop (specification, Spare cells).
set basic_set {
  sg13g2_sdfrbpq_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1
}
set full_set [concat $basic_set {
  sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1
  sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1
}]
set tie_master [$db findMaster sg13g2_tielo]
set tie_loads 8
set pitch_target 115.0

# START
# The filler cells go, and every other cell is locked, so that no cell of
# release 1.1 can move.
remove_fillers
set old_status {}
foreach inst [$block getInsts] {
  dict set old_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# FREE SITES
# Each row's free stretches, in sites, after every placed cell, macro and
# placement blockage is taken out.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_index 0
foreach row $rows {
  set box [$row getBBox]
  set row_x($row_index) [$box xMin]
  set row_y($row_index) [$box yMin]
  set row_sites($row_index) [$row getSiteCount]
  set row_orient($row_index) [$row getOrient]
  set taken($row_index) {}
  incr row_index
}
set row_count $row_index

proc take_box {x_low y_low x_high y_high} {
  for {set r 0} {$r < $::row_count} {incr r} {
    if {$::row_y($r) >= $y_high || $::row_y($r) + $::row_height <= $y_low} {
      continue
    }
    if {$::row_x($r) + $::row_sites($r) * $::site_width <= $x_low || $::row_x($r) >= $x_high} {
      continue
    }
    set first [expr {int(floor(double($x_low - $::row_x($r)) / $::site_width))}]
    set last [expr {int(ceil(double($x_high - $::row_x($r)) / $::site_width))}]
    lappend ::taken($r) [list $first $last]
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach halo_inst [$block getInsts] {
  set halo [$halo_inst getHalo]
  if {$halo ne "NULL"} {
    set box [$halo_inst getBBox]
    take_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}

proc free_stretches {r} {
  set free {}
  set cursor 0
  foreach span [lsort -integer -index 0 $::taken($r)] {
    lassign $span first last
    if {$first > $cursor} {
      lappend free [list $cursor $first]
    }
    set cursor [expr {max($cursor, $last)}]
  }
  if {$cursor < $::row_sites($r)} {
    lappend free [list $cursor $::row_sites($r)]
  }
  return $free
}
for {set r 0} {$r < $row_count} {incr r} {
  set free($r) [free_stretches $r]
}

# GRID
# Grid points lie on the centres of equal tiles of the core, about 115 um
# apart. A tile whose logic cells fill more of its free rows than the median
# tile's gets the full set.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / ($pitch_target * $dbu)))}]
set lines [expr {int(ceil(double([$core dy]) / ($pitch_target * $dbu)))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    set logic_area($i,$j) 0.0
    set row_area($i,$j) 0.0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {min($columns - 1, max(0, int(([$box xCenter] - [$core xMin]) / $pitch_x)))}]
  set j [expr {min($lines - 1, max(0, int(([$box yCenter] - [$core yMin]) / $pitch_y)))}]
  set area [expr {double([$box dx]) * [$box dy]}]
  set logic_area($i,$j) [expr {$logic_area($i,$j) + $area}]
  set row_area($i,$j) [expr {$row_area($i,$j) + $area}]
}
for {set r 0} {$r < $row_count} {incr r} {
  foreach stretch $free($r) {
    lassign $stretch first last
    for {set s $first} {$s < $last} {incr s 10} {
      set x [expr {$row_x($r) + ($s + 5) * $site_width}]
      set i [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $pitch_x)))}]
      set j [expr {min($lines - 1, max(0, int(($row_y($r) + $row_height / 2 - [$core yMin]) / $pitch_y)))}]
      set width [expr {min(10, $last - $s) * $site_width}]
      set row_area($i,$j) [expr {$row_area($i,$j) + double($width) * $row_height}]
    }
  }
}
set fills {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    if {$row_area($i,$j) > 0.0} {
      set fill($i,$j) [expr {$logic_area($i,$j) / $row_area($i,$j)}]
      lappend fills $fill($i,$j)
    }
  }
}
set fills [lsort -real $fills]
set median [lindex $fills [expr {[llength $fills] / 2}]]

# PLACEMENT
# Each cell of a cluster takes the free stretch nearest to the grid point,
# by the distance of its centre, up to 90 um away, and the stretch is split.
# A grid point with no free site within 55 um (over an SRAM) gets no cluster.
set reach [expr {round(90.0 * $dbu)}]
set room [expr {round(55.0 * $dbu)}]

proc place_cell {inst target_x target_y} {
  set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
  set best {}
  set best_distance inf
  for {set r 0} {$r < $::row_count} {incr r} {
    set dy [expr {abs($::row_y($r) + $::row_height / 2 - $target_y)}]
    if {$dy > $::reach || $dy >= $best_distance} {
      continue
    }
    set index 0
    foreach stretch $::free($r) {
      lassign $stretch first last
      if {$last - $first >= $width} {
        set want [expr {round(double($target_x - $::row_x($r)) / $::site_width - $width / 2.0)}]
        set site [expr {min(max($want, $first), $last - $width)}]
        set dx [expr {abs($::row_x($r) + ($site + $width / 2.0) * $::site_width - $target_x)}]
        set distance [expr {$dx + $dy}]
        if {$dx <= $::reach && $distance < $best_distance} {
          set best_distance $distance
          set best [list $r $index $site]
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    return 0
  }
  lassign $best r index site
  lassign [lindex $::free($r) $index] first last
  set pieces {}
  if {$site > $first} {
    lappend pieces [list $first $site]
  }
  if {$site + $width < $last} {
    lappend pieces [list [expr {$site + $width}] $last]
  }
  set ::free($r) [lreplace $::free($r) $index $index {*}$pieces]
  $inst setOrient $::row_orient($r)
  $inst setLocation [expr {$::row_x($r) + $site * $::site_width}] $::row_y($r)
  $inst setPlacementStatus PLACED
  return 1
}

proc has_room {target_x target_y} {
  for {set r 0} {$r < $::row_count} {incr r} {
    if {abs($::row_y($r) + $::row_height / 2 - $target_y) > $::room} {
      continue
    }
    foreach stretch $::free($r) {
      lassign $stretch first last
      set middle [expr {$::row_x($r) + ($first + $last) / 2.0 * $::site_width}]
      set half [expr {($last - $first) / 2.0 * $::site_width}]
      if {abs($middle - $target_x) <= $::room + $half} {
        return 1
      }
    }
  }
  return 0
}

# SPARES AND TIES
# Every input of a spare is tied low by a tie cell of its own cluster, eight
# loads to a tie cell at most. A flip-flop with its clock, data, scan and
# reset pins low is held in reset, so its output is known and it never
# switches. Outputs stay open.
set report [open $reports/spares.txt w]
set cluster 0
set spare_count 0
set tie_count 0
set counts {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set target_x [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}]
    set target_y [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]
    if {![info exists fill($i,$j)] || ![has_room $target_x $target_y]} {
      puts $report [format "grid %d %d at %.1f %.1f: no cluster, no free site within 55 um" \
        $i $j [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]
      continue
    }
    if {$fill($i,$j) > $median} {
      set kind full
      set cells $full_set
    } else {
      set kind basic
      set cells $basic_set
    }
    set loads {}
    set members {}
    set index 0
    foreach master_name $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      dict incr counts $master_name
      incr index
      incr spare_count
    }
    set tie_index 0
    for {set first 0} {$first < [llength $loads]} {incr first $tie_loads} {
      set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie$tie_index]
      set net [odb::dbNet_create $block spare_${cluster}_tie${tie_index}_net]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $tie_loads - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend members $tie
      incr tie_index
      incr tie_count
    }
    foreach inst $members {
      if {![place_cell $inst $target_x $target_y]} {
        utl::error SPARE 101 "Spares: no free site near grid point $i $j for [$inst getName]."
      }
      $inst setDoNotTouch 1
    }
    puts $report [format "grid %d %d at %.1f %.1f: cluster %d, %s, logic fill %.2f, %d spares, %d ties" \
      $i $j [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] $cluster $kind \
      $fill($i,$j) [llength $cells] $tie_index]
    incr cluster
  }
}
puts $report [format "tiles %d x %d, pitch %.1f x %.1f um, median logic fill %.2f" \
  $columns $lines [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $median]
dict for {name count} $counts {
  puts $report "$name $count"
}
puts $report "clusters $cluster spares $spare_count ties $tie_count"
close $report

dict for {name status} $old_status {
  [$block findInst $name] setPlacementStatus $status
}
global_connect
check_placement -verbose
utl::info SPARE 102 "Spares: $cluster clusters, $spare_count spares, $tie_count tie cells, [expr {[clock seconds] - $start_time}] s."

write_db $::env(TAPEOUT_PLACED_ODB)
