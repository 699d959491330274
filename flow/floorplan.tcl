# Outline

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

# Sum cell and macro areas
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Size the core
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_target * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
puts [format "Outline: %.3f x %.3f um from the synthesized area" $core_width $core_height]

# Keep the outline fixed at RTL freeze
# Later RTL changes move the synthesized area a little, and the macro row, pins and slices are
# placed against this outline.
if {[info exists ::env(CORE_SIZE_UM)] && $::env(CORE_SIZE_UM) ne ""} {
  lassign $::env(CORE_SIZE_UM) core_width core_height
  puts [format "Outline: %.3f x %.3f um as frozen" $core_width $core_height]
}
set core_area [expr {$core_width * $core_height}]

# Frame the core
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Report the outline
puts [format "Outline: %d cells %.1f um2, %d macros %.1f um2" \
  $cell_count $cell_area $macro_count $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.1f um2, %.3f:1), die %.3f x %.3f um" \
  $core_width $core_height $core_area [expr {$core_width / $core_height}] \
  $die_width $die_height]
puts [format "Outline: utilization %.1f%% of the core, target %s%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $::env(CORE_UTILIZATION_TARGET)]
