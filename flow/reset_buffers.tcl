set block [ord::get_db_block]

# RESET NETS
# Timing-driven global placement strings dozens of buffers in series on the
# reset nets, which cost 1.8 ns of recovery at placement. Every buffer
# between a reset synchronizer and the flops' reset pins is removed here, so
# that design repair rebuilds each reset net as a fanout tree.
set reset_buffers {}
set seen_nets {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} {
    continue
  }
  set net [$reset getNet]
  while {$net ne "NULL" && ![dict exists $seen_nets [$net getName]]} {
    dict set seen_nets [$net getName] 1
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend reset_buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}

# An empty list would remove every buffer of the design.
if {$reset_buffers ne {}} {
  remove_buffers {*}$reset_buffers
}
utl::info FLW 951 "Reset nets: [llength $reset_buffers] buffers removed before repair."
