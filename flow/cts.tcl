set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising clock edge at a pin at the slow corner, midway between early and
# late, in ns. An odd count of inverters on the way turns the edge over.
proc ::wdf_arrival {pin clock inverted} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin]]
  set pattern [expr {$inverted ? {\(%s \^\) r \S+ f (\S+):(\S+)} : {\(%s \^\) r (\S+):(\S+)}}]
  if {![regexp [format $pattern $clock] $text -> early late] || $early eq "---"} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc ::wdf_center {term} {
  upvar 1 dbu dbu
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SRAM clock driver at (x, y) on a tree net, a buffer or, behind an odd
# count of inverters, an inverter
proc ::wdf_hang_sram {label tap_net inverted x y iterms} {
  upvar 1 block block dbu dbu
  set master [[ord::get_db] findMaster [expr {$inverted ? "sg13g2_inv_16" : "sg13g2_buf_16"}]]
  set cell [odb::dbInst_create $block $master ${label}_clock_driver]
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$block findNet $tap_net]
  set clock_net [odb::dbNet_create $block ${label}_clock]
  $clock_net setSigType CLOCK
  [$cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $clock_net
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  return [list $cell $clock_net]
}

# Clock pin slew, register arrivals and SRAM arrivals
proc ::wdf_tree_report {stage} {
  set worst_slew 0.0
  set worst_pin {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  utl::info FLW 976 [format "Clock tree %s: worst clock pin slew %.0f ps at %s" \
    $stage [expr {1000.0 * $worst_slew}] $worst_pin]
  if {$worst_slew > 0.15} {
    utl::warn FLW 980 "Clock tree $stage: clock pin slew over 150 ps."
  }
  foreach clock {pix_clk apb_clk} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[string match RM_* [get_property [$pin instance] ref_name]]} {
        continue
      }
      set arrival [wdf_arrival [get_full_name $pin] $clock 0]
      if {$arrival ne {}} {
        lappend arrivals $arrival
      }
    }
    if {$arrivals eq {}} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    utl::info FLW 977 [format "Clock tree %s: %s %d registers at %.3f to %.3f ns, mean %.3f ns (slow)" \
      $stage $clock [llength $arrivals] $earliest $latest $mean]
    if {max($latest - $mean, $mean - $earliest) > 0.5} {
      utl::warn FLW 981 "Clock tree $stage: $clock registers over 500 ps from the mean arrival."
    }
  }
  foreach macro $::wdf_sram_macros {
    utl::info FLW 978 [format "Clock tree %s: %s clock at %.3f ns, slew %.0f ps (slow)" \
      $stage $macro [wdf_arrival $macro/A_CLK pix_clk 0] \
      [expr {1000.0 * [get_property [get_pins $macro/A_CLK] slew_max]}]]
  }
}

# SMALL CLOCKS
# The tree builder may leave a clock of ten registers or fewer without a
# tree. Such a clock gets buffers here, eight loads to each, because the
# Liberty fanout limit of 8 holds on clock nets too.
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  set sinks [lmap iterm $loads {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { continue } else { set iterm }
  }]
  if {$sinks eq {}} {
    utl::info FLW 971 "Clock tree: [get_name $clock] has a tree, [llength $loads] cells at its port."
    continue
  }
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name [get_name $clock]_tree \
      -load_pins [lmap iterm $group { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  }
  utl::info FLW 972 "Clock tree: [get_name $clock] had no tree, [llength $sinks] sinks now buffered."
}

# PORT BUFFERS
# Port buffering skips inputs under case analysis, and the scan ports are
# stitched only after global placement, so some scan ports meet a flop
# directly. Every port but the clocks gets a buffer of its own here, and the
# later repairs keep them.
set_opt_config -keep_port_buffers 1
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in {pix_clk apb_clk}} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    lassign [wdf_center $bterm] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer \
      -location [list $x $y]
    incr port_buffers
  }
}
utl::info FLW 979 "Clock tree: $port_buffers ports given a buffer."

# SRAM CLOCKS
# Each SRAM is clocked ahead of the registers by SRAM_CLOCK_LEAD at the slow
# corner. Its write data and byte mask need up to 1.07 ns of hold there (1.2
# ns with derates and uncertainty), against 0.31 ns of clock to output, and
# the clock lead also shortens the read path from DOUT. Each SRAM gets a driver of
# its own on the ungated pix_clk tree, at the point whose arrival plus the
# new wire comes nearest the target.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set lead $::env(SRAM_CLOCK_LEAD)
set mean [mean_clock_arrival pix_clk slow]
set target [expr {$mean - $lead}]

# Tree cells behind pix_clk through buffers and inverters alone, since a tap
# behind a clock gate would gate the SRAM clock.
set taps {}
set nets [list [list [[$block findBTerm pix_clk] getNet] 0]]
while {$nets ne {}} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set arrival [wdf_arrival $name pix_clk $inverted]
    if {$arrival ne {}} {
      lappend taps [list $name [$net getName] $inverted $arrival {*}[wdf_center $iterm]]
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {[$output getNet] ne "NULL"} {
      lappend nets [list [$output getNet] [expr {$inverted ^ [string match *inv* $master]}]]
    }
  }
}
utl::info FLW 973 [format "Clock tree: mean register arrival %.3f ns, SRAM target %.3f ns, %d taps" \
  $mean $target [llength $taps]]

# The estimate of a tap starts from 0.1 ns in the new cell and 0.3 ps per um
# of wire, and the wire term is refitted from each measured try. A try that
# breaks the slew aim counts as late by twice the excess.
set cell_delay 0.10
set wire_delay 0.0003
set slew_limit 0.12   ;# ns at the slow corner, to stay under 150 ps at typical
set sram_pins {}
foreach entry $::wdf_sram_clock_pins {
  lassign $entry iterm -
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
set ::wdf_sram_macros [dict keys $sram_pins]
dict for {macro iterms} $sram_pins {
  lassign [wdf_center [lindex $iterms 0]] sram_x sram_y
  set label [string map {. _} [string map {.u_sram {}} $macro]]
  set tried {}
  set best {}
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set choice {}
    set choice_error 1e9
    foreach tap $taps {
      lassign $tap pin net inverted arrival x y
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      set error [expr {abs($arrival + $cell_delay + $wire_delay * $distance - $target)}]
      if {$distance < 500.0 && $error < $choice_error && [lsearch -exact $tried $pin] < 0} {
        set choice $tap
        set choice_error $error
      }
    }
    if {$choice eq {}} {
      break
    }
    lassign $choice pin net inverted arrival x y
    lappend tried $pin
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]

    lassign [wdf_hang_sram $label $net $inverted $x $y $iterms] cell clock_net
    estimate_parasitics -placement
    set measured [wdf_arrival $macro/A_CLK pix_clk 0]
    set slew [get_property [get_pins $macro/A_CLK] slew_max]
    set score [expr {abs($measured - $target) + 2.0 * max(0.0, $slew - $slew_limit)}]
    utl::info FLW 974 [format "Clock tree: %s from %s (%.3f ns, %.0f um): %.3f ns, slew %.0f ps" \
      $macro $pin $arrival $distance $measured [expr {1000.0 * $slew}]]
    if {$distance > 50.0} {
      set wire_delay [expr {max(0.0001, ($measured - $arrival - $cell_delay) / $distance)}]
    }
    if {$best eq {} || $score < [lindex $best 1]} {
      set best [list $choice $score]
    }
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $clock_net
    if {$score < 0.05} {
      break
    }
  }
  if {$best eq {}} {
    utl::error FLW 975 "Clock tree: no tap of pix_clk within reach of $macro."
  }

  # The best try is built again.
  lassign [lindex $best 0] pin net inverted arrival x y
  wdf_hang_sram $label $net $inverted $x $y $iterms
}
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# The SDC is read again with the tree built, so that the port delays count
# from the mean register arrival (a reference pin) at every corner. It names
# its parts from the project's root.
set here [pwd]
cd [file dirname [file dirname $::env(WDF_SDC_FILE)]]
source $::env(WDF_SDC_FILE)
cd $here
set_propagated_clock [all_clocks]

# TREE CHECKS
# Clock pin slew is judged at the typical corner against 150 ps, and the
# registers on port paths within 500 ps of the mean arrival. The worst
# corner is reported here, which is the harder case for both.
wdf_tree_report built

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
wdf_tree_report repaired
report_worst_slack -max
report_worst_slack -min
report_tns
