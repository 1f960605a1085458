foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_PATCHED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(METAL_ECO_REPORTS)
set_thread_count $::env(NUM_CORES)
source $reports/nets.tcl

# The router may use Metal2 to Metal4 only, so that Metal5 and TopMetal1 and
# their vias stay as release 1.2 drew them.
set routed_layers {Metal1 Metal2 Metal3 Metal4}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# TAPS
# A net that only gains a pin keeps its wiring, Metal5 included. For routing,
# the new pin and the nearest old pin of that net form a net of their own,
# whose wiring is added to the old net's afterwards.
set avoided {}
if {[file exists $reports/tap_avoid.txt]} {
  set file [open $reports/tap_avoid.txt]
  set avoided [split [string trim [read $file]] "\n"]
  close $file
}
set tapped_pins {}
foreach tap $metal_eco_taps {
  lassign $tap net_name inst_name pin
  lappend tapped_pins "$inst_name/$pin"
}
set changed {}
foreach name [concat $metal_eco_new $metal_eco_rerouted] {
  lappend changed [$block findNet $name]
}

# A net that lost a pin is routed afresh, since its old wiring still lands
# on the pin that left it.
foreach name $metal_eco_rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set tap_parent [dict create]
set tap_boxes [dict create]
set tap_file [open $reports/taps.txt w]
set count 0
foreach tap $metal_eco_taps {
  lassign $tap net_name inst_name pin
  set net [$block findNet $net_name]
  set new_pin [[$block findInst $inst_name] findITerm $pin]
  set here [centre [$new_pin getBBox]]
  set old_pin ""
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$name in $tapped_pins || $name in $avoided || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$old_pin eq "" || [distance [centre [$iterm getBBox]] $here] < [distance [centre [$old_pin getBBox]] $here]} {
      set old_pin $iterm
    }
  }
  if {$old_pin eq ""} {
    error "Taps: $net_name has no old pin to tap."
  }
  set tap_net [odb::dbNet_create $block metal_eco_tap$count]
  incr count
  set box [$old_pin getBBox]
  dict lappend tap_boxes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $tap_net]
  $old_pin disconnect
  $old_pin connect $tap_net
  $new_pin disconnect
  $new_pin connect $tap_net
  lappend changed $tap_net
  dict set tap_parent [$tap_net getName] $net_name
  puts $tap_file [format "%s %s %s/%s %.1f" [$tap_net getName] $net_name \
    [[$old_pin getInst] getName] [[$old_pin getMTerm] getName] \
    [expr {[distance [centre [$old_pin getBBox]] $here] / double($dbu)}]]
}
close $tap_file

# FILL AROUND THE CHANGED NETS
# Fill on Metal1 to Metal4 is taken out within 2 um of the box of each
# changed net's pins and old wiring, and drawn again there once the nets are
# routed.
set margin [expr {2 * $dbu}]
set areas {}
foreach net $changed {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne ""} {
      lappend boxes $box
    }
  }
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  foreach box $boxes {
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  lappend areas [list [expr {int($x_low) - $margin}] [expr {int($y_low) - $margin}] \
    [expr {int($x_high) + $margin}] [expr {int($y_high) + $margin}]]
}

proc in_areas {box} {
  foreach area $::areas {
    lassign $area x_low y_low x_high y_high
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      return 1
    }
  }
  return 0
}

set removed [open $reports/fill_removed.txt w]
set removed_count 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer ni $routed_layers} {
    continue
  }
  set box [$fill getRect]
  if {[in_areas $box]} {
    puts $removed "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    odb::dbFill_destroy $fill
    incr removed_count
  }
}
close $removed
puts "Fill: $removed_count shapes taken out in [llength $areas] areas."

# HELD WIRING
# Every other net becomes a special net for this session, with its wiring
# as special wires, so the router sees it and cannot move it. A tapped net's
# own shapes on the tapped pin are left out, so that the tap can reach the
# pin; the net keeps them in the spliced layout. They are listed, so that
# route.py can find any other routed net that came too close to them.
proc tap_on_pin {net shape} {
  if {![dict exists $::tap_boxes [$net getName]]} {
    return ""
  }
  foreach entry [dict get $::tap_boxes [$net getName]] {
    lassign $entry x_low y_low x_high y_high tap_net
    if {[$shape xMin] < $x_high && [$shape xMax] > $x_low && [$shape yMin] < $y_high && [$shape yMax] > $y_low} {
      return $tap_net
    }
  }
  return ""
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held {}
set left_out [open $reports/left_out.txt w]
set left_out_shapes {}
foreach net [$block getNets] {
  if {$net in $changed || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set tap_net [tap_on_pin $net $shape]
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {$tap_net ne ""} {
      foreach layer $layers {
        puts $left_out "[$tap_net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        lappend left_out_shapes [list $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } elseif {[$shape isVia]} {
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
close $left_out
puts "Held: [llength $held] nets; routed: [llength $changed] nets."

# ROUTE
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 -droute_end_iter 64 \
  -output_drc $reports/route_drc.rpt -verbose 1

# FILL AGAIN
# The same rules as release 1.2, for Metal1 to Metal4 only, in the areas
# that were cleared. The tapped nets' shapes on their tapped pins are held
# again first, so that the fill keeps clear of them.
foreach entry $left_out_shapes {
  lassign $entry swire layer x_low y_low x_high y_high
  odb::dbSBox_create $swire [$tech findLayer $layer] $x_low $y_low $x_high $y_high NONE
}
set before [dict create]
foreach fill [$block getFills] {
  dict set before $fill 1
}
foreach area $areas {
  density_fill -rules $::env(METAL_ECO_FILL_RULES) -area [lmap value $area { expr {double($value) / $dbu} }]
}
set added [open $reports/fill_added.txt w]
set added_count 0
foreach fill [$block getFills] {
  if {[dict exists $before $fill]} {
    continue
  }
  set layer [[$fill getTechLayer] getName]
  if {$layer ni $routed_layers} {
    error "Fill: a shape was drawn on $layer."
  }
  set box [$fill getRect]
  puts $added "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr added_count
}
close $added
puts "Fill: $added_count shapes drawn again."

# The held nets go back to plain nets without wiring, so that the DEF
# written here carries only the routed nets' wiring.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

set file [open $reports/routed_nets.txt w]
foreach name $metal_eco_new {
  puts $file "new $name"
}
foreach name $metal_eco_rerouted {
  puts $file "rerouted $name"
}
dict for {tap parent} $tap_parent {
  puts $file "tap $tap $parent"
}
close $file
write_def $::env(METAL_ECO_ROUTED_DEF)
