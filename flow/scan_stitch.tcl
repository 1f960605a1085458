set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {30.0 * $dbu}]
set pix_chains 7

# Clock port of a flop, through clock gates, buffers and inverters
proc ::wdf_clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
}

# Order along the snake of one slab
proc ::wdf_snake {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A chain may not end on a synchronizer's first stage, which the sign-off
# crossing check rejects.
proc ::wdf_safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *meta_q* [[lindex $chain $index] getName]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  return $chain
}

# FLOPS BY CLOCK DOMAIN
set pix_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [wdf_clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    pix_clk { lappend pix_flops $inst }
    apb_clk { lappend apb_flops $inst }
    default { utl::error FLW 941 "Scan stitch: [$inst getName] has no clock port ($root)." }
  }
}

# CHAIN ORDER
# Chain 7 holds the whole apb_clk domain. The pix_clk flops are cut into
# seven chains of equal length, one for each slab of the die from west to
# east, and each chain snakes through bands of 30 um from south to north.
set by_x {}
foreach inst $pix_flops {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set count [llength $by_x]
for {set chain 0} {$chain < $pix_chains} {incr chain} {
  set first [expr {$chain * $count / $pix_chains}]
  set last [expr {($chain + 1) * $count / $pix_chains - 1}]
  set chains($chain) [wdf_safe_end [wdf_snake [lrange $by_x $first $last] $band_height]]
}
set chains($pix_chains) [wdf_safe_end [wdf_snake $apb_flops $band_height]]

# STITCHING
# Each flop shifts from the Q of the one before it, the first from its
# scan_in pin. The scan_out pin leaves its tie-off for the last Q.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain position flop"
foreach chain [lsort -integer [array names chains]] {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set position 0
  foreach inst $chains($chain) {
    set shift [$inst findITerm SCD]
    $shift disconnect
    $shift connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_${chain}_$position]
      $output connect $previous
    }
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tie_net [$scan_out getNet]
  $scan_out connect $previous
  while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0
      && [llength [$tie_net getITerms]] == 1
      && [[lindex [$tie_net getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    if {![regexp {^sg13g2_(buf_|tie)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $next_net
  }
  utl::info FLW 942 "Scan stitch: chain $chain of [llength $chains($chain)] flops."
}
close $report
