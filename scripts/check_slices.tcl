source [file join [file dirname [info script]] read_layout.tcl]

set tolerance 5.0   ;# um from the planned site, after detailed placement
# The plan comes from SLICE_PLAN, else from the flow's results folder
# (RESULTS_DIR), else from beside the DEF.
if {[info exists ::env(SLICE_PLAN)]} {
  set plan_file $::env(SLICE_PLAN)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set plan_file [file join $::env(RESULTS_DIR) slice_plan.txt]
} else {
  set plan_file [file join [file dirname $::env(LAYOUT_DEF)] slice_plan.txt]
}
if {![file exists $plan_file]} {
  puts "FAIL: no slice plan $plan_file"
  exit 1
}

# PLAN
set slices {}
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] slice bit name x y
  if {[lsearch -exact $slices $slice] < 0} {
    lappend slices $slice
  }
  lappend plan($slice) [list $bit $name $x $y]
}
close $channel

# Names are compared without the escapes that DEF and the databases add.
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}

# DISTANCE AND BIT ORDER
set failures 0
set checked 0
set worst 0.0
set columns {}
foreach slice $slices {
  set previous_x {}
  set previous_y {}
  set sum_x 0.0
  foreach entry [lsort -integer -index 0 $plan($slice)] {
    lassign $entry bit name planned_x planned_y
    set name [string map {\\ {}} $name]
    if {![info exists by_name($name)] || ![$by_name($name) isPlaced]} {
      puts "FAIL: $slice bit $bit ($name) is missing or not placed"
      incr failures
      continue
    }
    lassign [$by_name($name) getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set distance [expr {hypot($x - $planned_x, $y - $planned_y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $tolerance} {
      puts [format "FAIL: %s bit %d is %.2f um from its site (%.2f %.2f), at (%.2f %.2f)" \
        $slice $bit $distance $planned_x $planned_y $x $y]
      incr failures
    }
    # The next bit lies north in the same column, or starts a column to the east.
    if {$previous_y ne ""} {
      set same_column [expr {abs($x - $previous_x) <= $tolerance}]
      if {($same_column && $y <= $previous_y) || (!$same_column && $x < $previous_x)} {
        puts [format "FAIL: %s bit %d at (%.2f %.2f) breaks the bit order" $slice $bit $x $y]
        incr failures
      }
    }
    set previous_x $x
    set previous_y $y
    set sum_x [expr {$sum_x + $x}]
    incr checked
  }
  lappend columns $slice [expr {$sum_x / max(1, [llength $plan($slice)])}]
}

# PIPELINE ORDER
# Slices keep the west to east order of the plan.
set previous {}
foreach {slice x} $columns {
  if {$previous ne "" && $x < [lindex $previous 1]} {
    puts [format "FAIL: slice %s (x %.2f) lies west of %s (x %.2f)" \
      $slice $x [lindex $previous 0] [lindex $previous 1]]
    incr failures
  }
  set previous [list $slice $x]
}

puts [format "Slices: %d registers in %d slices, farthest %.2f um from its site (limit %.1f)" \
  $checked [llength $slices] $worst $tolerance]
if {$failures > 0 || $checked == 0} {
  puts "check_slices: FAIL ($failures misses)"
  exit 1
}
puts "check_slices: PASS"
