read_db $::env(TAPEOUT_PLACED_ODB)
set block [ord::get_db_block]
set reports $::env(TAPEOUT_REPORTS)
set_thread_count $::env(NUM_CORES)

# GLOBAL ROUTE
# Only the tie nets of the spares are new, and they have no wires yet.
source $::env(TAPEOUT_FLOW_DIR)/fastroute.tcl
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE AND ANTENNAS
# Repair runs only on what check_antennas finds, with every other cell
# locked while its diodes are legalized.
set route_args [list -output_drc $reports/spare_route_drc.rpt -droute_end_iter 64 -verbose 1]
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
for {set round 1} {$round <= 3} {incr round} {
  detailed_route {*}$route_args
  set violations [check_antennas -report_file $reports/spare_antennas_$round.log]
  utl::info SPARE 201 "Spare routing: round $round, $violations antenna violations."
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp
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
  utl::error SPARE 202 "Spare routing: $violations antenna violations after three rounds."
}
if {![design_is_routed] || [check_wiring] > 0} {
  utl::error SPARE 203 "Spare routing: the database has opens or unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(TAPEOUT_SPARES_ODB)
