source [file join [file dirname [info script]] .. flow place_slices.tcl]

# SPARE ROOM
# The placer packs the history channel and the detectors around it, and the
# spare cells that their logic must find within 100 um then find too few
# free sites. The history unit's cells are padded by two sites on their east
# side, which leaves that room between them.
set history_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_history.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend history_cells $inst
  }
}
set_placement_padding -instances $history_cells -right 2
utl::info FLW 981 "Spare room: [llength $history_cells] cells of the history unit padded by two sites."
