foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_SPLICED_DEF)
set block [ord::get_db_block]
set reports $::env(METAL_ECO_REPORTS)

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
