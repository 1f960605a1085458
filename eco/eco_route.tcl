source [file dirname [info script]]/eco_load.tcl
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
set_thread_count $::env(NUM_CORES)

set touched {}
set file [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 301 "Routing: no net $name."
  }
  lappend touched $net
}
close $file

# GLOBAL ROUTE
# Each net that gained or lost a pin loses its wires, so that it is routed
# again from its new global route.
source $::env(ECO_FLOW_DIR)/fastroute.tcl
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE AND ANTENNAS
# The router cures most antenna violations itself. Repair runs only on what
# check_antennas still finds, because on global routes it also bridges nets
# far from the change that were clean in the 1.0 layout. Its diodes are
# placed with every other cell locked, and each round is routed again.
set route_args [list -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  detailed_route {*}$route_args
  set violations [check_antennas -report_file $reports/antennas_$round.log]
  utl::info ECO 302 "Routing: round $round, $violations antenna violations."
  if {$violations == 0} {
    break
  }
  set before [llength [$block getInsts]]
  repair_antennas sg13g2_antennanp
  incr diodes [expr {[llength [$block getInsts]] - $before}]
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name old} $status {
    [$block findInst $name] setPlacementStatus $old
  }
}
if {$violations > 0} {
  utl::error ECO 303 "Routing: $violations antenna violations after three rounds."
}
if {![design_is_routed] || [check_wiring] > 0} {
  utl::error ECO 305 "Routing: the database has opens or unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info ECO 304 "Routing: $diodes diodes added."

write_db $::env(ECO_ROUTE_ODB)
