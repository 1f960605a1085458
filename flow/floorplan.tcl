set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# MEASURED AREA
# Synthesis buffers are removed right after this step, so they are left out
# of the cell area that sizes the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is twice as wide as it is tall. The margins are rounded up to whole
# sites and rows, since the core origin snaps to them. With margins mx and my
# and core area A, (2H - 2mx)(H - 2my) = A gives the die height H.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
set b [expr {-2.0 * $margin_x - 4.0 * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]
set rows [expr {int(ceil(($die_height - 2.0 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {2.0 * $die_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]

# An outline frozen in the settings (DIE_AREA and CORE_AREA) wins over the
# measured one, which is then only reported.
if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
  puts "Floorplan: outline frozen at DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
} else {
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}
unset ::env(CORE_UTILIZATION)

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
