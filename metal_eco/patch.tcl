read_db $::env(METAL_ECO_IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(METAL_ECO_REPORTS)
file mkdir $reports

# Wiring on these layers belongs to the grid and the slice crossings and must
# not change, so a net that loses a pin and has to be routed again may not
# carry any of it.
set held_layers {Metal5 TopMetal1 TopMetal2}

# LOOKUP
# Cells are found by their register names with the bus escapes taken out,
# and a pattern must match exactly one cell.
proc plain {name} {
  return [string map {"\\" ""} $name]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Patch: [llength $found] cells match $pattern, one expected."
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "Patch: [$inst getName]/$pin has no net."
  }
  return $net
}

# A register that resets to 1 is built from a flip-flop that resets to 0
# and stores the complement (synthesis marks it _PP1), so its value is taken
# behind the inverter on its output.
proc register_value {inst} {
  set net [pin_net $inst Q]
  if {![regexp {\$_DFFE?_PP1} [$inst getName]]} {
    return [with_room $net]
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match sg13g2_inv_* [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [with_room [pin_net $cell Y]]
    }
  }
  error "Patch: no inverter gives the value of [$inst getName]."
}

# The cell library allows eight loads to a driver.
set max_fanout 8

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc with_room {net} {
  if {[loads $net] >= $::max_fanout} {
    error "Patch: [$net getName] drives $::max_fanout loads already."
  }
  return $net
}

# An input port is taken behind its port buffer, so that the load on the
# port, and the abstract's antenna figures, stay as they were.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "Patch: port $name drives [llength $loads] pins, one buffer expected."
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "Patch: port $name is not buffered."
  }
  return [with_room [pin_net $buffer X]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# THE PATCH
# Each gate is {label cell {pin source ...} output}. A source is an existing
# net or a new net of the patch, written new:NAME. Each register whose next
# state changes gets its data pin on a new net.
set gates {}
set moves {}

# Detector disable: the flag's data becomes (score >= threshold) and
# (threshold != 0). Four NOR2 gates find the zero pairs of the active
# threshold, two NAND2 gates the non-zero halves, an O21AI gives the
# inverted flag, and an inverter drives the register.
foreach {detector flag_pattern threshold_pattern} {
  linear {^u_linear\.linear_flag_q\$} {^u_output\.active_lin_thr_q\[%d\]\$}
  round {^u_round\.round_flag_q\$} {^u_output\.active_round_thr_q\[%d\]\$}
} {
  set flag [find_register $flag_pattern]
  set compare [pin_net $flag D]
  set bits {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend bits [register_value [find_register [format $threshold_pattern $bit]]]
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend gates [list ${detector}_pair$pair sg13g2_nor2_1 \
      [list A [lindex $bits [expr {2 * $pair}]] B [lindex $bits [expr {2 * $pair + 1}]]] new:${detector}_pair_zero$pair]
  }
  for {set half 0} {$half < 2} {incr half} {
    lappend gates [list ${detector}_half$half sg13g2_nand2_1 \
      [list A new:${detector}_pair_zero[expr {2 * $half}] B new:${detector}_pair_zero[expr {2 * $half + 1}]] \
      new:${detector}_half_set$half]
  }
  lappend gates [list ${detector}_flag_n sg13g2_o21ai_1 \
    [list A1 new:${detector}_half_set0 A2 new:${detector}_half_set1 B1 $compare] new:${detector}_flag_n]
  lappend gates [list ${detector}_flag sg13g2_inv_1 [list A new:${detector}_flag_n] new:${detector}_flag]
  lappend moves [list $flag D new:${detector}_flag]
}

# ID bit 0 now reads 1 like bit 1. Bit 1's next state is 0 at every word
# whose address bits 6 to 3 are zero other than ID: CTRL at word 1 reads 0,
# and the other such words are unmapped and answer with an error and data
# 0. So bit 0 takes bit 1's next state when address bits 6 to 3 are zero,
# and its old next state otherwise.
set read0 [find_register {^u_apb\.prdata_q\[0\]\$}]
set read1 [find_register {^u_apb\.prdata_q\[1\]\$}]
set address {}
for {set bit 3} {$bit < 7} {incr bit} {
  lappend address [port_net "apb_paddr\[$bit\]"]
}
lappend gates [list id_pair0 sg13g2_nor2_1 [list A [lindex $address 0] B [lindex $address 1]] new:id_pair_zero0]
lappend gates [list id_pair1 sg13g2_nor2_1 [list A [lindex $address 2] B [lindex $address 3]] new:id_pair_zero1]
lappend gates [list id_word_set sg13g2_nand2_1 [list A new:id_pair_zero0 B new:id_pair_zero1] new:id_word_set]
lappend gates [list id_read0 sg13g2_mux2_1 \
  [list A0 [with_room [pin_net $read1 D]] A1 [pin_net $read0 D] S new:id_word_set] new:id_read0]
lappend moves [list $read0 D new:id_read0]

puts "Patch: [llength $gates] gates, [llength $moves] registers with a new data net."

# PIN PLACES
proc net_pins {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [centre [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend places [centre [$bterm getBBox]]
  }
  return $places
}

proc nearest {places point} {
  set best [lindex $places 0]
  foreach place $places {
    if {[distance $place $point] < [distance $best $point]} {
      set best $place
    }
  }
  return $best
}

proc inst_centre {inst} {
  return [centre [$inst getBBox]]
}

# Members of each new net: the gate that drives it, the gates that read it
# and the registers that take it as data.
set readers [dict create]
set driver_of [dict create]
foreach gate $gates {
  lassign $gate label cell inputs output
  dict set driver_of $output $label
  foreach {pin source} $inputs {
    if {[string match new:* $source]} {
      dict lappend readers $source $label
    }
  }
}
set register_of [dict create]
foreach move $moves {
  lassign $move inst pin source
  dict lappend register_of $source [inst_centre $inst]
}

# Each gate is drawn to the nearest pin of every existing net that it joins,
# to the registers it drives and to the gates on its new nets. Placed gates
# stay where their spare is.
proc pull {label} {
  set gate [dict get $::gate_of $label]
  lassign $gate label cell inputs output
  set here [dict get $::position $label]
  set points {}
  foreach {pin source} $inputs {
    if {[string match new:* $source]} {
      lappend points [dict get $::position [dict get $::driver_of $source]]
    } else {
      lappend points [nearest [net_pins $source] $here]
    }
  }
  if {[dict exists $::readers $output]} {
    foreach reader [dict get $::readers $output] {
      lappend points [dict get $::position $reader]
    }
  }
  if {[dict exists $::register_of $output]} {
    lappend points {*}[dict get $::register_of $output]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc settle {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach label [dict keys $::gate_of] {
      if {![dict exists $::assigned $label]} {
        dict set ::position $label [pull $label]
      }
    }
  }
}

# A gate starts at the middle of the drivers of the existing nets it reads
# or of the registers it drives; the gates between them start at the middle
# of the patch.
set gate_of [dict create]
set position [dict create]
set assigned [dict create]
set anchors {}
foreach gate $gates {
  lassign $gate label cell inputs output
  dict set gate_of $label $gate
  set points {}
  foreach {pin source} $inputs {
    if {![string match new:* $source]} {
      lappend points [nearest [net_pins $source] [list 0 0]]
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set points [lreplace $points end end [centre [$iterm getBBox]]]
        }
      }
    }
  }
  if {[dict exists $register_of $output]} {
    lappend points {*}[dict get $register_of $output]
  }
  if {[llength $points] > 0} {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set position $label [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    lappend anchors [dict get $position $label]
  }
}
foreach label [dict keys $gate_of] {
  if {![dict exists $position $label]} {
    dict set position $label [lindex $anchors 0]
  }
}
settle 40

# FREE SPARES
# A spare is free while every input is on a tie net, its output is open and
# none of its tie nets has wiring on the held layers, since those nets are
# routed again once the spare leaves them.
proc held_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $::held_layers} {
        return 1
      }
    }
  }
  return 0
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

# A spare's output has never been wired. The router will not move the
# neighbours' wiring, so the output needs a Metal2 track over its pin that
# no other net's Metal2 or via comes within 0.21 um of along 0.6 um.
set metal2 [$tech findLayer Metal2]
set pitch [expr {round(0.48 * $dbu)}]
set clear [expr {round(0.21 * $dbu)}]
set half_width [expr {round(0.1 * $dbu)}]
set window [expr {round(0.6 * $dbu)}]
set bucket [expr {5 * $dbu}]
set metal2_shapes [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      if {$metal2 ni [list [$via getBottomLayer] [$via getTopLayer]]} {
        continue
      }
    } elseif {[$shape getTechLayer] ne $metal2} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
    for {set i [expr {[$shape xMin] / $bucket}]} {$i <= [$shape xMax] / $bucket} {incr i} {
      for {set j [expr {[$shape yMin] / $bucket}]} {$j <= [$shape yMax] / $bucket} {incr j} {
        dict lappend metal2_shapes $i,$j $box
      }
    }
  }
}

proc metal2_free {x_low y_low x_high y_high} {
  for {set i [expr {$x_low / $::bucket}]} {$i <= $x_high / $::bucket} {incr i} {
    for {set j [expr {$y_low / $::bucket}]} {$j <= $y_high / $::bucket} {incr j} {
      if {![dict exists $::metal2_shapes $i,$j]} {
        continue
      }
      foreach box [dict get $::metal2_shapes $i,$j] {
        lassign $box o_x_low o_y_low o_x_high o_y_high
        if {$x_low < $o_x_high && $o_x_low < $x_high && $y_low < $o_y_high && $o_y_low < $y_high} {
          return 0
        }
      }
    }
  }
  return 1
}

proc output_reachable {iterm} {
  set box [$iterm getBBox]
  set first [expr {(([$box xMin] + $::half_width) / $::pitch + 1) * $::pitch}]
  for {set x $first} {$x + $::half_width <= [$box xMax]} {incr x $::pitch} {
    for {set y [$box yMin]} {$y + $::window <= [$box yMax] || $y == [$box yMin]} {incr y [expr {$::window / 2}]} {
      if {[metal2_free [expr {$x - $::half_width - $::clear}] [expr {$y - $::clear}] \
          [expr {$x + $::half_width + $::clear}] [expr {min($y + $::window, [$box yMax]) + $::clear}]]} {
        return 1
      }
    }
  }
  return 0
}

set free [dict create]
set skipped 0
set shut 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set ok 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {![is_tie_net $net] || [held_wiring $net]} {
        set ok 0
      }
    } elseif {$net ne "NULL"} {
      set ok 0
    } elseif {$ok && ![output_reachable $iterm]} {
      set ok 0
      incr shut
    }
  }
  set cell [[$inst getMaster] getName]
  if {$ok} {
    dict lappend free $cell $inst
  } elseif {$cell ne "sg13g2_tielo"} {
    incr skipped
  }
}
puts "Patch: [dict size $free] spare types free; $skipped spares left out, $shut of them for an output that the neighbours' wiring shuts in."

# SPARE CHOICE
# Gates are given spares in the order of the patch, each the nearest free
# spare of its type to where the gate is drawn, and the rest settle again
# around it.
set used {}
foreach gate $gates {
  lassign $gate label cell inputs output
  if {![dict exists $free $cell]} {
    error "Patch: no free spare $cell."
  }
  set target [dict get $position $label]
  set best ""
  foreach inst [dict get $free $cell] {
    if {$inst in $used} {
      continue
    }
    if {$best eq "" || [distance [inst_centre $inst] $target] < [distance [inst_centre $best] $target]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "Patch: the free spares $cell ran out."
  }
  lappend used $best
  dict set assigned $label $best
  dict set position $label [inst_centre $best]
  puts [format "Patch: %s on %s, %.1f um from where it is drawn." $label [$best getName] \
    [expr {[distance [inst_centre $best] $target] / double($dbu)}]]
  settle 20
}

# NETLIST EDIT
# Each used spare leaves its tie nets, which are routed again later. A net
# that only gains a pin keeps its wiring, and the new pin is tapped into it.
# A net that loses a pin is routed again, so it may not carry held wiring.
set new_nets [dict create]
set rerouted {}
set gained {}
proc new_net {source} {
  set name metal_eco_[string range $source 4 end]
  if {![dict exists $::new_nets $source]} {
    if {[$::block findNet $name] ne "NULL"} {
      error "Patch: net $name exists already."
    }
    dict set ::new_nets $source [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $source]
}

proc join_net {iterm source} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    if {$old ni $::rerouted} {
      lappend ::rerouted $old
    }
    $iterm disconnect
  }
  if {[string match new:* $source]} {
    $iterm connect [new_net $source]
  } else {
    $iterm connect $source
    lappend ::gained [list $source $iterm]
  }
}

set report [open $reports/patch.txt w]
puts $report [format "%-16s %-14s %-16s %10s %10s %10s" gate cell spare x_um y_um reach_um]
foreach gate $gates {
  lassign $gate label cell inputs output
  set spare [dict get $assigned $label]
  $spare setDoNotTouch 0
  set here [inst_centre $spare]
  set reach 0.0
  foreach {pin source} $inputs {
    join_net [$spare findITerm $pin] $source
    if {[string match new:* $source]} {
      set other [dict get $position [dict get $driver_of $source]]
    } else {
      set other [nearest [lmap place [net_pins $source] {
        if {[distance $place $here] > 0} { set place } else { continue }
      }] $here]
    }
    set reach [expr {max($reach, [distance $other $here])}]
  }
  set output_pin [expr {$cell eq "sg13g2_mux2_1" ? "X" : "Y"}]
  join_net [$spare findITerm $output_pin] $output
  if {[dict exists $readers $output]} {
    foreach reader [dict get $readers $output] {
      set reach [expr {max($reach, [distance [dict get $position $reader] $here])}]
    }
  }
  if {[dict exists $register_of $output]} {
    foreach place [dict get $register_of $output] {
      set reach [expr {max($reach, [distance $place $here])}]
    }
  }
  $spare setDoNotTouch 1
  puts $report [format "%-16s %-14s %-16s %10.2f %10.2f %10.1f" $label $cell [$spare getName] \
    [expr {[lindex $here 0] / double($dbu)}] [expr {[lindex $here 1] / double($dbu)}] [expr {$reach / double($dbu)}]]
}
foreach move $moves {
  lassign $move inst pin source
  if {[regexp {\$_DFFE?_PP1} [$inst getName]]} {
    error "Patch: [$inst getName] stores its complement, so its new data would need an inverter."
  }
  join_net [$inst findITerm $pin] $source
}

set taps {}
foreach entry $gained {
  lassign $entry net iterm
  if {$net ni $rerouted} {
    lappend taps [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach net $rerouted {
  if {[held_wiring $net]} {
    error "Patch: [$net getName] loses a pin and has wiring on a held layer."
  }
}
close $report

set file [open $reports/nets.tcl w]
puts $file [list set metal_eco_new [lmap net [dict values $new_nets] { $net getName }]]
puts $file [list set metal_eco_rerouted [lmap net $rerouted { $net getName }]]
puts $file [list set metal_eco_taps $taps]
close $file
puts "Patch: [dict size $new_nets] new nets, [llength $rerouted] nets routed again, [llength $taps] pins tapped into kept wiring."

write_def $::env(METAL_ECO_PATCHED_DEF)
