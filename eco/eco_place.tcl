read_db $::env(ECO_NETLIST_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)

set new_cells {}
set file [open $::env(ECO_ADDED)]
foreach line [split [string trim [read $file]] \n] {
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    utl::error ECO 201 "Placement: no new cell [lindex $line 0]."
  }
  lappend new_cells $inst
  set is_new([$inst getName]) 1
}
close $file

remove_fillers

# OLD CELLS LOCKED
set old_status {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])]} {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

proc eco_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# TARGETS
# Each new cell is pulled to the mean of the pins it connects to. On a new
# net every other pin counts; on an old net only the driver does, because
# such a net may have hundreds of loads elsewhere.
set anchors {}
foreach inst $new_cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set is_old_net [expr {![string match eco_net_* [$net getName]]}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ($is_old_net && ![$other isOutputSignal])} {
        continue
      }
      if {[info exists is_new([$other_inst getName])]} {
        lappend pins [list cell [$other_inst getName]]
      } else {
        lappend pins [list point {*}[eco_centre [$other getBBox]]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list point {*}[eco_centre [$bterm getBBox]]]
    }
  }
  dict set anchors [$inst getName] $pins
}

set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name pins} $anchors {
  foreach pin $pins {
    if {[lindex $pin 0] eq "point"} {
      set sum_x [expr {$sum_x + [lindex $pin 1]}]
      set sum_y [expr {$sum_y + [lindex $pin 2]}]
      incr count
    }
  }
}
if {$count == 0} {
  utl::error ECO 202 "Placement: the new cells touch no placed pin."
}
foreach inst $new_cells {
  set target([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 100} {incr round} {
  dict for {name pins} $anchors {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      if {[lindex $pin 0] eq "point"} {
        lassign [lrange $pin 1 2] pin_x pin_y
      } else {
        lassign $target([lindex $pin 1]) pin_x pin_y
      }
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    if {[llength $pins] > 0} {
      set target($name) [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    }
  }
}

# LEGALIZATION
foreach inst $new_cells {
  lassign $target([$inst getName]) x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

dict for {name status} $old_status {
  [$block findInst $name] setPlacementStatus $status
}
global_connect

# REPORT
set file [open $reports/placement.txt w]
puts $file [format "%-28s %-18s %10s %10s %10s %10s %8s" cell master target_x target_y x y moved_um]
set worst 0.0
set total 0.0
foreach inst $new_cells {
  lassign $target([$inst getName]) target_x target_y
  lassign [eco_centre [$inst getBBox]] x y
  set moved [expr {(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
  set worst [expr {max($worst, $moved)}]
  set total [expr {$total + $moved}]
  puts $file [format "%-28s %-18s %10.2f %10.2f %10.2f %10.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] $moved]
}
close $file
utl::info ECO 203 [format "Placement: %d new cells, %.1f um from their targets on average, %.1f um at most." \
  [llength $new_cells] [expr {$total / [llength $new_cells]}] $worst]

write_db $::env(ECO_PLACE_ODB)
