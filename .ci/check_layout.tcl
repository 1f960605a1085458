set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
# The flow writes its DEF against the platform copy of the technology LEF,
# whose via rules the kit copy lacks.
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }
read_def $env(PLACED_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 7} { fail "[llength $macros] macros placed, the design has 7" }
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED PLACED}} { fail "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $macro && [string compare $name [$other getName]] < 0 && [overlap $box [$other getBBox]]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach macro $macros {
    if {[overlap [$inst getBBox] [$macro getBBox]]} { fail "cell [$inst getName] overlaps macro [$macro getName]" }
  }
}

# SUPPLIES
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    fail "supply net [$net getName] has no grid"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr unconnected
    }
  }
}
if {$unconnected > 0} { fail "$unconnected supply pins in all are unconnected" }

# CONSTRAINTS
# A speed grade names its constraint files by CONSTRAINT_PREFIX.
set prefix wdf
if {[info exists env(CONSTRAINT_PREFIX)]} { set prefix $env(CONSTRAINT_PREFIX) }
foreach mode {func shift} {
  puts "CONSTRAINTS $mode"
  read_sdc constraints/${prefix}_$mode.sdc
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

puts "layout check: $failures failures"
if {$failures > 0} { exit 1 }
