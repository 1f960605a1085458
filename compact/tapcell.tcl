source [file join [file dirname [info script]] .. flow tapcell.tcl]

# Rows left inside the gaps of the history rows would carry supply rails,
# and the grid's via stacks onto them, where no cell may stand. They are
# removed, so that the gap between the upper pair keeps its tracks for the
# channel's nets.
set block [ord::get_db_block]
set history {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_history* [$inst getName]]} {
    lappend history [$inst getBBox]
  }
}
set gap_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach west $history {
    foreach east $history {
      if {[$west xMax] <= [$box xMin] && [$box xMax] <= [$east xMin] && [$east yMin] == [$west yMin]
          && [$west yMin] <= [$box yMin] && [$box yMax] <= [$west yMax]} {
        lappend gap_rows $row
      }
    }
  }
}
set gap_rows [lsort -unique $gap_rows]
foreach row $gap_rows {
  odb::dbRow_destroy $row
}
utl::info FLW 975 "Rows: [llength $gap_rows] rows removed from the gaps of the history rows."

# The router's macro step adds a soft blockage round each macro, and for the
# two aligned macros of the east pair it extends them over the whole channel
# between them. The channel holds the read capture logic, and the spare cells
# placed later see a soft blockage as taken, so blockages that reach beyond a
# macro's halo are removed.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set dbu [$block getDbUnitsPerMicron]
set wide {}
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {![$blockage isSoft] || $inst eq "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  set macro [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  if {[$box yMin] < [$macro yMin] - $margin || [$box yMax] > [$macro yMax] + $margin
      || [$box xMin] < [$macro xMin] - $margin || [$box xMax] > [$macro xMax] + $margin} {
    lappend wide $blockage
  }
}
foreach blockage $wide {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 976 "Blockages: [llength $wide] soft blockages beyond a macro's halo removed."
