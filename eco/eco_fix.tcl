source [file dirname [info script]]/eco_load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
set margin $::env(ECO_HOLD_MARGIN)
set_thread_count $::env(NUM_CORES)
define_process_corner -ext_model_index 0 X

proc eco_extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

proc eco_hold_misses {margin} {
  set misses {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $margin} {
      lappend misses [list [get_full_name $pin] $slack]
    }
  }
  return $misses
}

# CHECK
eco_extract
set misses [eco_hold_misses $margin]
utl::info ECO 501 [format "Timing: setup %.3f ns (slow), hold %.3f ns (fast), %d data pins under a hold margin of %s ns." \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] [llength $misses] $margin]

# HOLD REPAIR
# A delay cell goes in front of each pin that misses hold. The other cells
# stay locked while the new ones are legalized, and only the nets around the
# new cells are routed again.
set file [open $reports/hold_cells.txt w]
if {$misses ne {}} {
  remove_fillers
  source $::env(ECO_FLOW_DIR)/fastroute.tcl
  global_route -start_incremental
  set old_status {}
  foreach inst [$block getInsts] {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
  }
  set touched {}
  set index 0
  foreach miss $misses {
    lassign $miss name slack
    set pin [get_pins $name]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $name] \
      -buffer_name eco_hold_${index}_ -net_name eco_hold_net_${index}_ \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    lappend touched $net [[[$block findInst [get_full_name $cell]] findITerm X] getNet]
    puts $file [format "%s %s %.3f" [get_full_name $cell] $name $slack]
    incr index
  }
  foreach inst [$block getInsts] {
    if {[dict exists $old_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $old_status {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/fix_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  eco_extract
  set misses [eco_hold_misses 0.0]
}
close $file

# GATE
set setup_slow [worst_slack -max -scene slow]
set setup_fast [worst_slack -max -scene fast]
set hold_slow [worst_slack -min -scene slow]
set hold_fast [worst_slack -min -scene fast]
utl::info ECO 502 [format "Timing: setup %.3f ns (slow) %.3f ns (fast), hold %.3f ns (slow) %.3f ns (fast)." \
  $setup_slow $setup_fast $hold_slow $hold_fast]
if {min($setup_slow, $setup_fast, $hold_slow, $hold_fast) < 0.0 || $misses ne {}} {
  utl::error ECO 503 "Timing: the ECO leaves a setup or hold miss."
}
if {![design_is_routed] || [check_wiring] > 0} {
  utl::error ECO 504 "Timing: the routed database has opens or unrouted nets."
}

write_db $::env(ECO_FILL_ODB)
