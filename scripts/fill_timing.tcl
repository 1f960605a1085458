set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {TIMING_LIBERTY TIMING_NETLIST TIMING_SPEF TIMING_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "nothing in $name"
  }
}
foreach file [concat $::env(TIMING_LIBERTY) $::env(TIMING_NETLIST) $::env(TIMING_SPEF) $::env(TIMING_SDC)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
puts "session $mode $corner"

# LIBRARIES
# One corner is loaded in each session. With both loaded, the fast corner
# was timed with slow delays.
foreach lib $::env(TIMING_LIBERTY) {
  read_liberty $lib
}

# NETLIST AND PARASITICS
# The SPEF is read ahead of the constraints, because the shift constraints
# set the port budgets from the clock arrival through the routed tree.
read_verilog $::env(TIMING_NETLIST)
link_design wdf
read_spef $::env(TIMING_SPEF)

# A driver without parasitics is allowed only where nothing else is on its
# net, as at the open outputs of spare cells.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is not in the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others > 0} {
    puts "unannotated [get_full_name $pin] drives $others pins"
    incr missing
  }
}
if {$missing} {
  fail "$missing loaded drivers have no parasitics"
}

# CONSTRAINTS
# The port budgets of the shift constraints count from the mean arrival at
# the registers of the built tree.
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
# A mode file without driving cells gets TIMING_DRIVER on every input
if {[info exists ::env(TIMING_DRIVER)] && $::env(TIMING_DRIVER) ne ""} {
  set_driving_cell -lib_cell $::env(TIMING_DRIVER) -pin X [all_inputs]
}
set_propagated_clock [all_clocks]

# ON-CHIP VARIATION
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# CONSTRAINTS AS READ
set_cmd_units -time ns -capacitance fF
if {[info exists ::env(TIMING_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(TIMING_WRITE_SDC)
}
foreach clock [all_clocks] {
  puts "clock [get_name $clock] [get_property $clock period] [llength [all_registers -clock $clock]]"
}

# SLACK
set shown [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 10}]
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$worst eq ""} {
    fail "no $check path"
  }
  set end [get_property $worst endpoint]
  puts [format "result %s %.4f %.4f %s %s %s" $check [worst_slack -$delay] [total_negative_slack -$delay] \
    [get_full_name [get_property $worst startpoint]] [get_full_name $end] [get_full_name [get_nets -of_objects $end]]]
  if {[worst_slack -$delay] < 0} {
    puts "=== paths $check"
    report_checks -path_delay $delay -group_path_count $shown -slack_max 0 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4
    puts "=== end paths"
  }
}
puts "session done"
