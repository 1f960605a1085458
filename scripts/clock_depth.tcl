set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# LIBRARIES
define_corners slow fast
foreach {corner cell_lib sram_corner} {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  foreach cell {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -corner $corner $sram_dir/${cell}_$sram_corner.lib
  }
}

# LAYOUT
# The router reads a database (LAYOUT_ODB), OpenROAD the DEF (LAYOUT_DEF).
if {[info exists ::env(LAYOUT_ODB)]} {
  if {![file exists $::env(LAYOUT_ODB)]} {
    fail "no database $::env(LAYOUT_ODB)"
  }
  read_db $::env(LAYOUT_ODB)
} elseif {[info exists ::env(LAYOUT_DEF)]} {
  source [file join [file dirname [info script]] read_layout.tcl]
} else {
  fail "no layout; set LAYOUT_ODB or LAYOUT_DEF"
}
foreach name {LAYOUT_SDC LAYOUT_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "no file in $name"
  }
}
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
set block [ord::get_db_block]

# CLOCK PATHS
# Each clock pin gets the tree cells from its clock port: buffers, inverters
# and clock gates. Anything else on a clock net stops the script, because
# its clock path would be counted wrong.
proc output_term {inst} {
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc trace_clocks {block} {
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
  set ways {}
  foreach clock [all_clocks] {
    set port_name [get_name [lindex [get_property $clock sources] 0]]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock [get_name $clock] has no port net"
    }
    set queue [list [list [$port getNet] {} 0]]
    set seen {}
    set sinks 0
    while {$queue ne {}} {
      lassign [lindex $queue 0] net cells inverted
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} {
        error "clock net [$net getName] reached twice"
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ne $port_name} {
          error "unparsed object: port [$bterm getName] on clock net [$net getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set term [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] && $term eq "A"} {
          set next [[output_term $inst] getNet]
          set next_inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        } elseif {[regexp {^sg13g2_slgcp_[0-9]+$} $master] && $term eq "CLK"} {
          set next [[output_term $inst] getNet]
          set next_inverted $inverted
        } elseif {[dict exists $clock_pins $iterm]} {
          if {[dict exists $ways $iterm]} {
            error "clock pin [$inst getName]/$term reached by two clocks"
          }
          dict set ways $iterm [list [get_name $clock] [dict get $clock_pins $iterm] $cells $inverted]
          incr sinks
          continue
        } else {
          error "unparsed object: $master [$inst getName]/$term on clock net [$net getName]"
        }
        if {$next ne "NULL"} {
          lappend queue [list $next [concat $cells [list $inst]] $next_inverted]
        }
      }
    }
    if {$sinks == 0} {
      error "no clock path from [get_name $clock] to a register"
    }
  }
  dict for {iterm pin} $clock_pins {
    if {![dict exists $ways $iterm]} {
      error "no clock path to [get_full_name $pin]"
    }
  }
  return $ways
}

proc shared_cells {first second} {
  set count 0
  foreach a $first b $second {
    if {$a ne $b || $a eq {}} {
      break
    }
    incr count
  }
  return $count
}

# Registers of one clock, SRAMs left out, and the trunk that all of them share
proc clock_registers {ways clock} {
  set registers {}
  set trunk {}
  dict for {iterm way} $ways {
    lassign $way name pin cells
    if {$name ne $clock || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend registers $iterm
    if {[llength $registers] == 1} {
      set trunk $cells
    } else {
      set trunk [lrange $trunk 0 [expr {[shared_cells $trunk $cells] - 1}]]
    }
  }
  return [list [lsort -command [list by_name $ways] $registers] [llength $trunk]]
}

proc depth {ways iterm} {
  return [llength [lindex [dict get $ways $iterm] 2]]
}

# Rising clock edge at a pin, early and late, in ns
proc arrival {pin clock inverted scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set pattern [expr {$inverted ? {\(%s \^\) r \S+ f (\S+):(\S+)} : {\(%s \^\) r (\S+):(\S+)}}]
  if {![regexp [format $pattern $clock] $text -> early late] || $early eq "---"} {
    fail "unparsed arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

proc way_arrival {ways iterm scene} {
  lassign [dict get $ways $iterm] clock pin cells inverted
  return [arrival $pin $clock $inverted $scene]
}

if {[catch {trace_clocks $block} ways]} {
  fail $ways
}

# DEPTH BY CLOCK
proc pin_name {ways iterm} {
  return [get_full_name [lindex [dict get $ways $iterm] 1]]
}

proc by_name {ways first second} {
  return [string compare [pin_name $ways $first] [pin_name $ways $second]]
}

proc gates_on {ways iterm} {
  set gates {}
  foreach inst [lindex [dict get $ways $iterm] 2] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  return [expr {$gates eq {} ? "no gate" : [join $gates ", "]}]
}

proc describe {ways iterm} {
  lassign [way_arrival $ways $iterm slow] early late
  return [format "%s, %d cells (%s), slow latency %.3f to %.3f ns" [pin_name $ways $iterm] \
    [depth $ways $iterm] [gates_on $ways $iterm] $early $late]
}

set widest {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  lassign [clock_registers $ways $clock] registers trunk
  set depths [lmap iterm $registers {depth $ways $iterm}]
  set fewest [tcl::mathfunc::min {*}$depths]
  set most [tcl::mathfunc::max {*}$depths]
  set shallow {}
  set deep {}
  # Ties go to the earliest (latest) arrival, then to the first name.
  foreach iterm $registers {
    set late [lindex [way_arrival $ways $iterm slow] 1]
    if {[depth $ways $iterm] == $fewest && ($shallow eq {} || $late < [lindex $shallow 1])} {
      set shallow [list $iterm $late]
    }
    if {[depth $ways $iterm] == $most && ($deep eq {} || $late > [lindex $deep 1])} {
      set deep [list $iterm $late]
    }
  }
  puts "clock $clock: [llength $registers] registers, trunk of $trunk cells shared by all"
  foreach depth [lsort -integer -unique $depths] {
    puts "  $depth cells: [llength [lsearch -all -exact $depths $depth]] registers"
  }
  puts "  fewest: [describe $ways [lindex $shallow 0]]"
  puts "  most: [describe $ways [lindex $deep 0]]"
  puts "  difference: [expr {$most - $fewest}] cells"
  puts "  widest split: [expr {$most - $trunk}] cells of the deepest way past the trunk"
  set macro_depths {}
  dict for {iterm way} $ways {
    if {[lindex $way 0] eq $clock && [[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_depths [llength [lindex $way 2]]
    }
  }
  if {$macro_depths ne {}} {
    puts [format "  SRAM clock pins: %d at %d to %d cells" [llength $macro_depths] \
      [tcl::mathfunc::min {*}$macro_depths] [tcl::mathfunc::max {*}$macro_depths]]
  }
  if {$widest eq {} || $most - $trunk > [lindex $widest 1]} {
    set widest [list $clock [expr {$most - $trunk}] $registers $trunk $most]
  }
}

# WIDEST PAIR
# Every register of the greatest depth, paired with any register on another
# branch of the trunk, has the most cells of its own. Of these pairs the one
# with the worst setup path between them is named, else the deepest and the
# shallowest.
lassign $widest clock - registers trunk most
set branches {}
foreach iterm $registers {
  dict lappend branches [lindex [dict get $ways $iterm] 2 $trunk] $iterm
}
set pair {}
set pair_slack {}
dict for {branch members} $branches {
  set deep [lmap iterm $members {
    if {[depth $ways $iterm] == $most} { set iterm } else { continue }
  }]
  if {$deep eq {}} {
    continue
  }
  set others [concat {*}[dict values [dict remove $branches $branch]]]
  set deep_cells [lmap iterm $deep {[lindex [dict get $ways $iterm] 1] instance}]
  set other_cells [lmap iterm $others {[lindex [dict get $ways $iterm] 1] instance}]
  foreach {from to} [list $deep_cells $other_cells $other_cells $deep_cells] {
    foreach path [find_timing_paths -from $from -to $to -path_delay max -scene slow -group_path_count 1] {
      set slack [get_property $path slack]
      if {$pair_slack eq {} || $slack < $pair_slack} {
        set pair_slack $slack
        set pair [list [get_property $path startpoint] [get_property $path endpoint]]
      }
    }
  }
}
proc clock_iterm {ways sta_pin} {
  set inst [sta::sta_to_db_inst [$sta_pin instance]]
  dict for {iterm way} $ways {
    if {[$iterm getInst] eq $inst} {
      return $iterm
    }
  }
  fail "no clock pin on [get_full_name [$sta_pin instance]]"
}
if {$pair ne {}} {
  set launch [clock_iterm $ways [lindex $pair 0]]
  set capture [clock_iterm $ways [lindex $pair 1]]
} else {
  set launch [lindex [lmap iterm $registers {
    if {[depth $ways $iterm] == $most} { set iterm } else { continue }
  }] 0]
  set capture {}
  set launch_branch [lindex [dict get $ways $launch] 2 $trunk]
  foreach iterm $registers {
    if {[lindex [dict get $ways $iterm] 2 $trunk] ne $launch_branch
        && ($capture eq {} || [depth $ways $iterm] < [depth $ways $capture])} {
      set capture $iterm
    }
  }
  if {$capture eq {}} {
    fail "$clock has no second branch to pair with [pin_name $ways $launch]"
  }
  puts "no timing path between the branches of $clock"
}
set shared [shared_cells [lindex [dict get $ways $launch] 2] [lindex [dict get $ways $capture] 2]]
puts ""
puts "widest pair on $clock: ways share $shared cells"
foreach role {launch capture} {
  set iterm [set $role]
  puts [format "  %s: %s, %d cells of its own" $role [describe $ways $iterm] \
    [expr {[depth $ways $iterm] - $shared}]]
}
puts "  cells of its own on the longer way: [expr {max([depth $ways $launch], [depth $ways $capture]) - $shared}]"

# SLACK AT THE PAIR
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {$paths eq {}} {
    return none
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  return [format %.3f $slack]
}

proc slack_row {label args} {
  set row [format "  %-34s" $label]
  foreach {kind scene} {max slow max fast min slow min fast} {
    append row [format " %8s" [worst {*}$args -path_delay $kind -scene $scene]]
  }
  puts $row
}

set launch_cell [[lindex [dict get $ways $launch] 1] instance]
set capture_cell [[lindex [dict get $ways $capture] 1] instance]
puts ""
puts [format "  %-34s %8s %8s %8s %8s" "worst slack, ns" "setup" "setup" "hold" "hold"]
puts [format "  %-34s %8s %8s %8s %8s" "" "slow" "fast" "slow" "fast"]
slack_row "launch to capture" -from $launch_cell -to $capture_cell
slack_row "capture to launch" -from $capture_cell -to $launch_cell
foreach role {launch capture} {
  set cell [set ${role}_cell]
  slack_row "into the $role register" -to $cell
  slack_row "out of the $role register" -from $cell
}

# CLOCK DERATE
# The derate on the cells that the two ways do not share is what the depth
# can cost. It is taken against the same pair with the clock derate set to 1
# and against a register of the same depth as the shorter way, next to the
# deeper register, on its branch.
set deeper [expr {[depth $ways $launch] >= [depth $ways $capture] ? $launch : $capture}]
set shorter [expr {$deeper eq $launch ? $capture : $launch}]
set deeper_branch [lindex [dict get $ways $deeper] 2 $trunk]
lassign [[$deeper getInst] getLocation] deeper_x deeper_y
set neighbour {}
foreach iterm [dict get $branches $deeper_branch] {
  if {[depth $ways $iterm] != [depth $ways $shorter]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set distance [expr {abs($x - $deeper_x) + abs($y - $deeper_y)}]
  if {$neighbour eq {} || $distance < [lindex $neighbour 1]} {
    set neighbour [list $iterm $distance]
  }
}
set neighbour [lindex $neighbour 0]
if {$neighbour eq {}} {
  fail "no register of [depth $ways $shorter] cells on the branch of [pin_name $ways $deeper]"
}

set neighbour_text [describe $ways $neighbour]

set split_inst [lindex [dict get $ways $launch] 2 [expr {$shared - 1}]]
set split_pin [get_pins "[$split_inst getName]/[[[output_term $split_inst] getMTerm] getName]"]
set split_inverted 0
foreach inst [lrange [lindex [dict get $ways $launch] 2] 0 [expr {$shared - 1}]] {
  set split_inverted [expr {$split_inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
}

proc own_delays {scene} {
  upvar 1 ways ways split_pin split_pin split_inverted split_inverted clock clock
  upvar 1 launch launch capture capture neighbour neighbour
  lassign [arrival $split_pin $clock $split_inverted $scene] split_early split_late
  foreach role {launch capture neighbour} {
    lassign [way_arrival $ways [set $role] $scene] early late
    dict set delays $role [list [expr {$early - $split_early}] [expr {$late - $split_late}]]
  }
  return $delays
}

report_checks -from $launch_cell -to $capture_cell -path_delay max -scene slow -format full_clock_expanded -digits 3
report_checks -from $launch_cell -to $capture_cell -path_delay min -scene fast -format full_clock_expanded -digits 3

set derated {}
foreach scene {slow fast} {
  dict set derated $scene [own_delays $scene]
}
set setup_path [worst -from $launch_cell -to $capture_cell -path_delay max -scene slow]
set hold_path [worst -from $launch_cell -to $capture_cell -path_delay min -scene fast]
foreach edge {early late} {
  set_timing_derate -clock -$edge -cell_delay 1.0
  set_timing_derate -clock -$edge -net_delay 1.0
}
set nominal {}
foreach scene {slow fast} {
  dict set nominal $scene [own_delays $scene]
}
set setup_plain [worst -from $launch_cell -to $capture_cell -path_delay max -scene slow]
set hold_plain [worst -from $launch_cell -to $capture_cell -path_delay min -scene fast]

# Setup pays the late launch and the early capture, hold the reverse.
proc charge {derated nominal scene from to check} {
  lassign [dict get $derated $scene $from] from_early from_late
  lassign [dict get $derated $scene $to] to_early to_late
  lassign [dict get $nominal $scene $from] from_plain
  lassign [dict get $nominal $scene $to] to_plain
  if {$check eq "setup"} {
    return [expr {($from_late - $from_plain) + ($to_plain - $to_early)}]
  }
  return [expr {($from_plain - $from_early) + ($to_late - $to_plain)}]
}

set deeper_role [expr {$deeper eq $launch ? "launch" : "capture"}]
puts ""
puts "clock derate on the cells the ways do not share, after [get_full_name $split_pin]"
puts "  neighbour of the deeper register: $neighbour_text"
foreach {check scene slack plain} [list setup slow $setup_path $setup_plain hold fast $hold_path $hold_plain] {
  set measured [expr {$slack eq "none" ? "no path" : [format "%.3f ns" [expr {$plain - $slack}]]}]
  set pair_charge [charge $derated $nominal $scene launch capture $check]
  if {$deeper_role eq "launch"} {
    set matched [charge $derated $nominal $scene neighbour capture $check]
  } else {
    set matched [charge $derated $nominal $scene launch neighbour $check]
  }
  puts [format "  %s, %s: slack %s, without clock derate %s, charge %s (%.3f ns from the arrivals), with the neighbour in place of the deeper register %.3f ns" \
    $check $scene $slack $plain $measured $pair_charge $matched]
}

# SELF-TEST
# CLOCK_SELF_TEST=1 plants three faults in the database in memory, one after
# the other: an extra buffer ahead of the deeper register, which must deepen
# it by one cell, a NAND gate on a clock net and a register taken off its
# clock, each of which must stop the trace.
if {[info exists ::env(CLOCK_SELF_TEST)] && $::env(CLOCK_SELF_TEST)} {
  set caught 0
  set old_depth [depth $ways $deeper]
  set clock_net [$deeper getNet]
  $deeper disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] self_test_buffer]
  set buffer_net [odb::dbNet_create $block self_test_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $buffer_net
  $deeper connect $buffer_net
  if {![catch {trace_clocks $block} planted] && [depth $planted $deeper] == $old_depth + 1} {
    puts "self-test: extra buffer seen, [pin_name $ways $deeper] at [depth $planted $deeper] cells"
    incr caught
  } else {
    puts "self-test: extra buffer missed"
  }
  $deeper disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  $deeper connect $clock_net

  set nand [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_1] self_test_nand]
  [$nand findITerm A] connect $clock_net
  if {[catch {trace_clocks $block} message] && [string match "unparsed object*" $message]} {
    puts "self-test: NAND gate on a clock net stopped the trace ($message)"
    incr caught
  } else {
    puts "self-test: NAND gate on a clock net missed"
  }
  odb::dbInst_destroy $nand

  $shorter disconnect
  if {[catch {trace_clocks $block} message] && [string match "no clock path*" $message]} {
    puts "self-test: register off its clock stopped the trace ($message)"
    incr caught
  } else {
    puts "self-test: register off its clock missed"
  }
  if {$caught != 3} {
    fail "self-test caught $caught of 3 planted faults"
  }
  puts "self-test: PASS, 3 of 3 planted faults caught"
}
