source [file join [file dirname [info script]] macro_plan.tcl]

# PLACEMENT
dict for {role site} $::compact_plan {
  lassign $site inst orient x0 y0
  $inst setOrient $orient
  $inst setLocation [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 943 [format "Macros: %-16s %-42s %-3s at %8.2f %8.2f" $role [$inst getName] $orient $x0 $y0]
}

# KEEP-OUTS
# Halos around every macro and the gaps inside each history row. The gap
# between the upper pair holds no cells but stays open to routing, as every
# blockage here is a placement blockage.
foreach role {window_buffer column_averages band_buffer history0 history1 history2 history3} {
  create_blockage -region [compact_box $role $halo]
}
foreach {west east} {history0 history1 history2 history3} {
  set west_box [compact_box $west 0]
  set east_box [compact_box $east 0]
  create_blockage -region [list [lindex $west_box 2] [lindex $west_box 1] [lindex $east_box 0] [lindex $west_box 3]]
}

utl::info FLW 944 [format "Macros: channel %.2f um, history block up to %.2f um, band path at %.2f um" \
  [expr {[lindex [compact_box history2 0] 1] - [lindex [compact_box history0 0] 3]}] \
  [lindex [compact_box history2 $halo] 3] $middle_y]
