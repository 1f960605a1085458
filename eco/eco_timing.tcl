source [file dirname [info script]]/eco_load.tcl
set_thread_count $::env(NUM_CORES)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# SLACK
# Both corners are loaded as in the stock flow, since the final constraints
# name the slow library for the port drivers.
set file [open $::env(ECO_TIMING_REPORT) w]
foreach corner $corners {
  puts $file [format "corner %s setup_ns %.3f hold_ns %.3f setup_tns_ns %.3f hold_tns_ns %.3f" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] \
    [total_negative_slack -max -scene $corner] [total_negative_slack -min -scene $corner]]
}
set registers [open $::env(ECO_REGISTERS)]
foreach name [split [string trim [read $registers]] \n] {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
  if {$pin eq {}} {
    utl::error ECO 401 "Timing: no pin $name/D."
  }
  puts $file [format "register %s setup_ns %.3f hold_ns %.3f" $name \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $registers
with_output_to_variable power { report_power -scene slow }
regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total
puts $file "power slow_total_w $total"
close $file

report_checks -path_delay max -scene slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scene fast -format full_clock_expanded -digits 3
puts $power
