foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_SPLICED_DEF)
set block [ord::get_db_block]
set reports $::env(METAL_ECO_REPORTS)
set_thread_count $::env(NUM_CORES)

# TAPPED NETS
# Each tap was routed beside shapes of its net that the first session left
# out, so the joined net can break a spacing rule with itself at the tapped
# pin. The tapped nets alone are checked and mended here, on Metal2 to
# Metal5 so that their Metal5 wiring is in range and kept; every other net
# is held as in the first session.
set tapped {}
set file [open $reports/routed_nets.txt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "tap"} {
    set net [$block findNet [lindex $line 2]]
    if {$net ni $tapped} {
      lappend tapped $net
    }
  }
}
close $file

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {$net in $tapped || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "Repair: [llength $tapped] tapped nets, [llength $held] held."

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 32 \
  -output_drc $reports/repair_drc.rpt -verbose 1

foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
set file [open $reports/repaired_nets.txt w]
foreach net $tapped {
  puts $file "rerouted [$net getName]"
}
close $file
write_def $::env(METAL_ECO_REPAIRED_DEF)
