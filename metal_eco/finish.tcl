foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_SPLICED_DEF)
set block [ord::get_db_block]
set reports $::env(METAL_ECO_REPORTS)

# A DEF lists the supply pins first, so they come first once it is read.
# They are made again at the end of the pin list, where release 1.2 has
# them, so that the abstract written from this database lists its pins in
# the same order.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set type [$bterm getSigType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $type
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# The DEF keeps no dont_touch marks, so the spares and their tie nets get
# them again, as release 1.2 set them.
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "dont_touch on $marked spare cells and their tie nets"

# CHECKS
# No cell may be added, so an antenna violation cannot be mended with a
# diode here: it stops the stage.
set violations [check_antennas -report_file $reports/antennas.log]
if {$violations > 0} {
  error "Antennas: $violations violations on the spliced layout."
}
# A tap joins its net at the tapped pin, where the net's own Metal2 may
# touch or cross it, so the wiring check can find ties, overlaps and loops
# of that net there. metal_eco/wiring.py reads the faults from this log.
if {![design_is_routed]} {
  error "Wiring: the spliced layout has unrouted nets."
}
check_wiring -verbose

write_db $::env(METAL_ECO_FILL_ODB)
