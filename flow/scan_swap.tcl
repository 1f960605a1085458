set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "Scan swap: no net scan_en."
}

# SWAP
# Each flop is swapped for its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1
# and so on) by editing the database, because the flow's own scan commands
# crash once the power grid is built and stitch without regard to clocks.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> flop]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$flop]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "Scan swap: [$master getName] has no scan twin."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # The shift input loops to the flop's own output until the chains are
  # stitched after global placement.
  set loop_net [dict get $connections [expr {[dict exists $connections Q] ? "Q" : "Q_N"}]]
  [$scan_inst findITerm SCD] connect $loop_net
  [$scan_inst findITerm SCE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 903 "Scan swap: $swapped flops now scan flops."
