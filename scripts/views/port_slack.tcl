# Worst slack of the paths from an input or to an output, INF without one.
# The slack property of a port is not used, because a port without fanout
# reads a finite slack there.
proc port_worst_slack {port delay} {
  set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
  set worst INF
  foreach path [find_timing_paths $side $port -path_delay $delay] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc print_port_slacks {tag} {
  foreach port [get_ports *] {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
    puts "$tag [get_full_name $port] [get_property $port direction] $loads\
      [port_worst_slack $port max] [port_worst_slack $port min]"
  }
}
