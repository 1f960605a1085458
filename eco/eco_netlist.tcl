read_db $::env(ECO_START_ODB)
source $::env(ECO_CONE)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 101 "Netlist: no instance $name in the start database."
  }
  return $inst
}

proc eco_is_kept {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# A net is live while it has a port or an input pin other than a diode's.
proc eco_is_live {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# LEAVES
# A register's output is found through its Q pin, since repair may have
# renamed the net or put buffers behind it. An input port is taken behind its
# port buffer, so that the port's load stays as it was.
set touched {}
foreach leaf $eco_leaves {
  lassign $leaf name kind reference pin
  switch -- $kind {
    register - macro {
      set net [[[eco_find_inst $reference] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $reference] getNet]
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
      }]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
    }
    default {
      utl::error ECO 102 "Netlist: leaf $name of unknown kind $kind."
    }
  }
  if {$net eq "NULL"} {
    utl::error ECO 103 "Netlist: leaf $name ($reference $pin) has no net in the start database."
  }
  set leaf_net($name) $net
  dict set touched [$net getName] 1
}

# NEW CELLS AND NETS
foreach entry $eco_nets {
  lassign $entry name -
  if {[$block findNet $name] ne "NULL"} {
    utl::error ECO 104 "Netlist: net $name is already in the start database."
  }
  set leaf_net($name) [odb::dbNet_create $block $name]
  dict set touched $name 1
}
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    utl::error ECO 105 "Netlist: cannot create $name of $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $leaf_net($net)
  }
  lappend added [list $name $master_name]
}

# DATA PINS
set pending {}
foreach entry $eco_loads {
  lassign $entry register pin net
  set iterm [[eco_find_inst $register] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $leaf_net($net)
  if {$old_net ne "NULL"} {
    lappend pending [$old_net getName]
  }
}

# DEAD LOGIC
# A net that lost its last load takes its driver with it, unless that is a
# register or a macro, and the diodes on it. The driver's inputs are then
# looked at in turn, until no cell is left without a load.
set removed {}
while {$pending ne {}} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[eco_is_live $net]} {
    dict set touched [$net getName] 1
    continue
  }
  set drivers [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm getInst } else { continue }
  }]
  if {[llength $drivers] > 1 || ([llength $drivers] == 1 && [eco_is_kept [lindex $drivers 0]])} {
    utl::warn ECO 106 "Netlist: [$net getName] drives nothing but keeps its driver."
    continue
  }
  set victims [lmap iterm [$net getITerms] { $iterm getInst }]
  foreach inst $victims {
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && $input_net ne $net && [$iterm isInputSignal]} {
        lappend pending [$input_net getName]
      }
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && [eco_is_live $other]} {
        utl::error ECO 107 "Netlist: [$inst getName] drives [$other getName] as well."
      }
    }
    lassign [$inst getLocation] x y
    lappend removed [list [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# FANOUT
# A leaf net keeps its old loads and gains the cone's, which can take it past
# the Liberty fanout limit of 8. The cone's loads on such a net are then
# moved behind buffers of their own, eight at most on each. Where the old
# loads with those buffers still exceed the limit, old loads other than scan
# inputs join the buffered group as well.
set max_fanout 8
set buffer_master [$db findMaster sg13g2_buf_2]
set added_names [dict create]
foreach entry $added { dict set added_names [lindex $entry 0] 1 }
set buffer_count 0
foreach leaf $eco_leaves {
  set net $leaf_net([lindex $leaf 0])
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} { set iterm } else { continue }
  }]
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set group {}
  set others {}
  foreach iterm $loads {
    if {[dict exists $added_names [[$iterm getInst] getName]]} {
      lappend group $iterm
    } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
      lappend others $iterm
    }
  }
  set others [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $others]
  while {[llength $loads] - [llength $group] + ([llength $group] + $max_fanout - 1) / $max_fanout > $max_fanout} {
    if {$others eq {}} {
      utl::error ECO 109 "Netlist: [$net getName] drives [llength $loads] inputs and has no load left to buffer."
    }
    lappend group [lindex $others 0]
    set others [lrange $others 1 end]
  }
  for {set first 0} {$first < [llength $group]} {incr first $max_fanout} {
    incr buffer_count
    set buffer [odb::dbInst_create $block $buffer_master eco_fanout_buf_$buffer_count]
    set buffered [odb::dbNet_create $block eco_fanout_net_$buffer_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm [lrange $group $first [expr {$first + $max_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $buffered
    }
    lappend added [list [$buffer getName] sg13g2_buf_2]
    dict set touched [$buffered getName] 1
  }
}
if {$buffer_count > 0} {
  utl::info ECO 110 "Netlist: $buffer_count buffers put between leaf nets and their loads for the fanout limit."
}

# Nets whose driver went away drop out of the list of touched nets; the
# rest lost or gained a pin.
set touched [lmap name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} { set name } else { continue }
}]

# REPORTS
set file [open $reports/cells_added.txt w]
foreach entry $added { puts $file [join $entry " "] }
close $file
set file [open $reports/cells_removed.txt w]
foreach entry $removed { puts $file [join $entry " "] }
close $file
set file [open $reports/nets_touched.txt w]
foreach name [lsort $touched] { puts $file $name }
close $file
utl::info ECO 108 "Netlist: [llength $added] cells added, [llength $removed] removed, [llength $touched] nets touched."

write_db $::env(ECO_NETLIST_ODB)
