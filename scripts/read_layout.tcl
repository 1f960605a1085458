set project_dir [file normalize [file join [file dirname [info script]] ..]]

# A setting of flow/config.mk as the stock flow sees it. A speed grade
# passes its own flow configuration in LAYOUT_CONFIG.
proc flow_setting {name} {
  global project_dir
  set config $project_dir/flow/config.mk
  if {[info exists ::env(LAYOUT_CONFIG)]} {
    set config $::env(LAYOUT_CONFIG)
  }
  set output [exec make -s --no-print-directory -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$config print-$name]
  foreach line [split $output \n] {
    if {[string match "$name:*" $line]} {
      return [string trim [string range $line [string length "$name:"] end]]
    }
  }
  puts "FAIL: the flow has no setting $name"
  exit 1
}

# LAYOUT
# The layout is LAYOUT_DEF, else PLACED_DEF, read with the flow's LEF files.
if {![info exists ::env(LAYOUT_DEF)] && [info exists ::env(PLACED_DEF)]} {
  set ::env(LAYOUT_DEF) $::env(PLACED_DEF)
}
if {![info exists ::env(LAYOUT_DEF)] || ![file exists $::env(LAYOUT_DEF)]} {
  puts "FAIL: no layout; set LAYOUT_DEF or PLACED_DEF to a DEF of the flow"
  exit 1
}

read_lef [flow_setting TECH_LEF]
read_lef [flow_setting SC_LEF]
foreach lef [flow_setting ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
