source [file join [file dirname [info script]] read_layout.tcl]

set failures 0
proc miss {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Box in microns, grown by margin
proc box_of {rect {margin 0.0}} {
  return [list [expr {[microns [$rect xMin]] - $margin}] [expr {[microns [$rect yMin]] - $margin}] \
    [expr {[microns [$rect xMax]] + $margin}] [expr {[microns [$rect yMax]] + $margin}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 1e-3 && $oy0 <= $iy0 + 1e-3 && $ox1 >= $ix1 - 1e-3 && $oy1 >= $iy1 - 1e-3}]
}

lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Filler and decap cells of a routed layout count neither to the
# utilization nor in the keep-outs.
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match sg13g2_decap* [$master getName]]
      && ![string match sg13g2_fill* [$master getName]]} {
    lappend cells $inst
  }
}

# OUTLINE
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
puts [format "Outline: die %.2f x %.2f um, aspect %.3f" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
if {abs($aspect - 2.0) > 0.005} {
  miss [format "die aspect %.3f, not 2" $aspect]
}

# UTILIZATION
# The placed cells and macros fill at least the floorplan's target and at
# most 70% of the core, to leave room for the clock tree and timing repair,
# unless the flow configuration sets its own ceiling.
set target [flow_setting CORE_UTILIZATION]
set ceiling [flow_setting UTILIZATION_CEILING]
if {$ceiling eq ""} {
  set ceiling 70.0
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization: %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2, target %s %%)" \
  $utilization $cell_area $macro_area $core_area $target]
if {$utilization < $target - 0.5 || $utilization > $ceiling} {
  miss [format "utilization %.1f %% outside %s to %s %%" $utilization $target $ceiling]
}

# MACROS AND KEEP-OUTS
# The macro arrangement, keep-outs and pin positions are those of the
# floorplan that the flow configuration names in FLOORPLAN_RULES, else those
# of the outline of releases 1.0 to 2.1.
set floorplan_rules [flow_setting FLOORPLAN_RULES]
if {$floorplan_rules eq ""} {
  set floorplan_rules [file join $project_dir scripts floorplan_rules.tcl]
}
set row_exclusions {}
set floorplan_part macros
source $floorplan_rules

# FREE-ROW DENSITY
# The logic cells' share of the rows that placement may use, that is the rows
# outside every hard placement blockage and outside any region that the
# floorplan rules set apart in row_exclusions. Rows under a macro are cut
# by the flow.
set closed {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend closed [box_of [$blockage getBBox]]
  }
}
set closed [concat $closed $row_exclusions]
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x0 y0 x1 y1
  set spans [list [list $x0 $x1]]
  foreach region $closed {
    lassign $region bx0 by0 bx1 by1
    if {$by1 <= $y0 + 1e-3 || $by0 >= $y1 - 1e-3} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$bx1 <= $sx0 || $bx0 >= $sx1} {
        lappend cut $span
        continue
      }
      if {$bx0 > $sx0} {
        lappend cut [list $sx0 $bx0]
      }
      if {$bx1 < $sx1} {
        lappend cut [list $bx1 $sx1]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    set row_area [expr {$row_area + ([lindex $span 1] - [lindex $span 0]) * ($y1 - $y0)}]
  }
}
set free_logic 0.0
foreach inst $cells {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set outside 1
  foreach region $row_exclusions {
    lassign $region bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set outside 0
    }
  }
  if {$outside} {
    set free_logic [expr {$free_logic + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
puts [format "Free-row density: %.1f %% (logic %.0f um2 in %.0f um2 of free rows, %d regions set apart)" \
  [expr {$row_area > 0.0 ? 100.0 * $free_logic / $row_area : 0.0}] $free_logic $row_area [llength $row_exclusions]]

# PIN SIDES AND BIT ORDER
set sides {
  west  {pix_in_*}
  east  {band_out_* seam_out_*}
  north {apb_*}
  south {pix_clk pix_rst_n test_mode scan_en scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  lassign [box_of [$bterm getBBox]] x0 y0 x1 y1
  set side [expr {$x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" :
    $y1 >= $die_y1 - 1e-3 ? "north" : $y0 <= $die_y0 + 1e-3 ? "south" : "inside"}]
  if {$side ne $expected} {
    miss "pin $name is on the $side side, not the $expected"
  }
  set along [expr {$side in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    lappend buses($bus) [list $bit $along]
  }
  set position($name) $along
  lappend pins_on($side) $name
}
foreach bus [lsort [array names buses]] {
  set previous {}
  foreach entry [lsort -integer -index 0 $buses($bus)] {
    if {$previous ne "" && [lindex $entry 1] <= $previous} {
      miss "bus $bus is out of bit order at bit [lindex $entry 0]"
      break
    }
    set previous [lindex $entry 1]
  }
}
set floorplan_part pins
source $floorplan_rules
foreach side {west east north south} {
  puts [format "Pins: %-5s %3d" $side [expr {[info exists pins_on($side)] ? [llength $pins_on($side)] : 0}]]
}

# SCAN
# Every flop is a scan flop with its enable on scan_en. Once the chains are
# stitched each runs from a scan_in pin to the scan_out pin of its number,
# every flop lies on one chain, chain 7 is clocked by apb_clk and the others
# by pix_clk, no chain ends on a synchronizer's first stage, and the seven
# pix_clk chains are within 10% of each other in length.
# Through buffers, delay cells and inverters to the driving instance or input
# port, with the number of inversions on the way
proc driver_of {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq {}} {
      return [list none {} $inversions]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list inst $inst $inversions]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none {} $inversions]
    }
  }
}

# Clock port through clock gates, buffers and inverters
proc clock_root {net} {
  while {$net ne "NULL"} {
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
  return {}
}

set flops {}
# Spare flip-flops of release 1.2 are tied and held in reset, and by plan lie
# on no chain (specification, Spare cells).
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match sg13g2_*df* $master]
    continue
  }
  if {[string match sg13g2_*df* $master]} {
    if {![string match sg13g2_sdf* $master]} {
      miss "flop [$inst getName] is a $master, not a scan flop"
      continue
    }
    lappend flops $inst
    set is_flop([$inst getName]) 1
  }
}
set looped 0
foreach inst $flops {
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [lrange [driver_of $enable] 0 1] ne {port scan_en}
      || [lindex [driver_of $enable] 2] % 2 != 0} {
    miss "scan enable of [$inst getName] is not scan_en"
  }
  set shift [[$inst findITerm SCD] getNet]
  if {$shift eq "NULL"} {
    miss "shift input of [$inst getName] is open"
    continue
  }
  lassign [driver_of $shift] kind source
  set source [expr {$kind eq "inst" ? [$source getName] : $source}]
  if {$kind eq "inst" && $source eq [$inst getName]} {
    incr looped
  } elseif {$kind eq "inst" && [info exists is_flop($source)]} {
    lappend next($source) [$inst getName]
  } elseif {$kind eq "port" && [string match scan_in* $source]} {
    lappend chain_start($source) [$inst getName]
  } else {
    miss "shift input of [$inst getName] comes from neither a flop nor a scan_in pin"
  }
}
puts "Scan: [llength $flops] scan flops, $looped not yet on a chain, $spare_flops spare flip-flops left out"
if {$looped < [llength $flops]} {
  set on_chain 0
  set pix_lengths {}
  foreach port [lsort -dictionary [array names chain_start]] {
    if {[llength $chain_start($port)] != 1} {
      miss "$port starts [llength $chain_start($port)] chains"
      continue
    }
    set inst [lindex $chain_start($port) 0]
    set length 1
    set roots [list [clock_root [[[$block findInst $inst] findITerm CLK] getNet]]]
    while {[info exists next($inst)]} {
      if {[llength $next($inst)] != 1} {
        miss "chain of $port forks at $inst"
        break
      }
      set inst [lindex $next($inst) 0]
      lappend roots [clock_root [[[$block findInst $inst] findITerm CLK] getNet]]
      incr length
    }
    set roots [lsort -unique $roots]
    set clock [expr {$port eq "scan_in\[7\]" ? "apb_clk" : "pix_clk"}]
    if {$roots ne $clock} {
      miss "chain of $port is clocked by $roots, not $clock alone"
    }
    if {[string match *meta_q* $inst]} {
      miss "chain of $port ends on the synchronizer stage $inst"
    }
    set end_port {}
    set nets [list [[[$block findInst $inst] findITerm Q] getNet]]
    while {$nets ne {}} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend end_port [$bterm getName]
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {![$load isOutputSignal]
            && [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$load_inst getMaster] getName]]} {
          foreach output [$load_inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    set out_port [string map {scan_in scan_out} $port]
    if {[lsearch -exact $end_port $out_port] < 0} {
      miss "chain of $port does not end on $out_port"
    }
    puts "Scan: $port chain of $length flops"
    incr on_chain $length
    if {$port ne "scan_in\[7\]"} {
      lappend pix_lengths $length
    }
  }
  if {$on_chain != [llength $flops]} {
    miss "$on_chain of [llength $flops] scan flops lie on a chain"
  }
  if {[llength $pix_lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$pix_lengths]
    set shortest [tcl::mathfunc::min {*}$pix_lengths]
    if {$longest > 1.1 * $shortest} {
      miss "pix_clk chains from $shortest to $longest flops, more than 10% apart"
    }
  }
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, in the settings and in the layout.
set min_layer [flow_setting MIN_ROUTING_LAYER]
set max_layer [flow_setting MAX_ROUTING_LAYER]
puts "Routing: signal layers $min_layer to $max_layer"
if {$max_layer ne "Metal5" || $min_layer ni {Metal1 Metal2}} {
  miss "signal layers $min_layer to $max_layer, not within Metal1 to Metal5"
}
set high_layers {TopMetal1 TopMetal2}
set high_wires 0
set channel [open $::env(LAYOUT_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (TopMetal\d)} $line]} {
    incr high_wires
  }
}
close $channel
if {$high_wires > 0} {
  miss "$high_wires signal wire segments above Metal5"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] in $high_layers} {
        miss "pin [$bterm getName] lies above Metal5"
      }
    }
  }
}

# POWER GRID
# The grid ends on TopMetal1, which also carries the supply pins, and Metal5
# straps cross every SRAM.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    miss "no supply net $name"
    continue
  }
  set layers {}
  set metal5 {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[lsearch -exact $layers $layer] < 0} {
        lappend layers $layer
      }
      if {$layer eq "Metal5"} {
        lappend metal5 [box_of $wire]
      }
    }
  }
  puts "Grid: $name on [lsort $layers]"
  if {"TopMetal2" in $layers} {
    miss "$name uses TopMetal2"
  }
  if {"TopMetal1" ni $layers} {
    miss "$name has no TopMetal1 straps"
  }
  foreach role [array names box] {
    set crossing 0
    foreach strap $metal5 {
      if {[overlaps $strap $box($role)]} {
        incr crossing
      }
    }
    if {$crossing == 0} {
      miss "no Metal5 strap of $name crosses $role"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "TopMetal1"} {
    miss "$name pins on [lsort -unique $pin_layers], not on TopMetal1 alone"
  }
}

if {$failures > 0} {
  puts "check_targets: FAIL ($failures misses)"
  exit 1
}
puts "check_targets: PASS"
