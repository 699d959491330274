# Macro row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set halo $::env(MACRO_HALO_UM)

# Find the memories by master and instance name
set banks [dict create]
set cw_mems [dict create]
set state_ram ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x128" && [regexp {^g_bank\[(\d+)\]\.u_bank\.u_ram$} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram7_256x256" && [regexp {^g_cw_mem\[(\d+)\]\.u_cw_mem\.u_ram$} $name -> index]} {
    dict set cw_mems $index $inst
  } elseif {$master eq "fakeram_256x64" && $name eq "u_state_ram.u_ram"} {
    set state_ram $inst
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    utl::error FLW 901 "Macro $name ($master) has no place in the macro row."
  }
}
set lane_count [expr {[dict size $banks] / 2}]
if {$lane_count < 1 || [dict size $banks] != 2 * $lane_count || [dict size $cw_mems] != 2 || $state_ram eq ""} {
  utl::error FLW 902 "Macro row needs 2 banks a lane, 2 codeword memories and the state table;\
    found [dict size $banks] banks, [dict size $cw_mems] codeword memories."
}
for {set bank 0} {$bank < 2 * $lane_count} {incr bank} {
  if {![dict exists $banks $bank]} {
    utl::error FLW 903 "Sample bank $bank is missing."
  }
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Share out the free width
# A lane channel serves two banks (534 signal pins), the combiner channel two
# codeword memories (1,046) and the state channel one table (139), whose
# nets also leave above and below it. The weights grow more slowly than the
# pin counts because nets also leave over the macros on M5 to M7. The
# ingress strip holds the sample and descriptor registers.
set bank_width [macro_width [dict get $banks 0]]
set cw_width [macro_width [dict get $cw_mems 0]]
set state_width [macro_width $state_ram]
set back_gap [expr {2 * $halo}]
set back_gaps $lane_count
set used [expr {2 * $lane_count * $bank_width + $state_width + 2 * $cw_width + $back_gaps * $back_gap}]
set free [expr {$core_ux - $core_lx - $used}]
set weights [dict create ingress 3 lane 3 state 2 combiner 4]
set weight_sum [expr {[dict get $weights ingress] + $lane_count * [dict get $weights lane] \
  + [dict get $weights state] + [dict get $weights combiner]}]
set unit [expr {$free / $weight_sum}]
foreach {item weight} $weights {
  set width($item) [expr {floor($weight * $unit / $site_width) * $site_width}]
}
if {$width(lane) < 6 * $halo || $width(state) < 4 * $halo || $width(combiner) < 6 * $halo} {
  utl::error FLW 904 [format "Macro row does not fit: %.2f um free in a core %.2f um wide." \
    $free [expr {$core_ux - $core_lx}]]
}

# Centre the row on the M4 track and row grid
# A pitch of 2.16 um is a whole number of rows (0.27) and of M4 tracks (0.048),
# so every macro pin lands on a track in either orientation.
set grid 2.16
set row_height [macro_height [dict get $banks 0]]
set row_y [expr {round(($core_ly + $core_uy - $row_height) / 2 / $grid) * $grid}]
set state_y [expr {round(($row_y + ($row_height - [macro_height $state_ram]) / 2) / $grid) * $grid}]

# Place west to east on the site grid
proc on_site {x} {
  upvar 1 core_lx core_lx site_width site_width
  return [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
}
set placements {}
set x [on_site [expr {$core_lx + $width(ingress)}]]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend placements [dict get $banks [expr {2 * $lane}]] $x $row_y MY
  set x [on_site [expr {$x + $bank_width + $width(lane)}]]
  lappend placements [dict get $banks [expr {2 * $lane + 1}]] $x $row_y R0
  set x [expr {$x + $bank_width}]
  if {$lane < $lane_count - 1} {
    set x [on_site [expr {$x + $back_gap}]]
  }
}
set x [on_site [expr {$x + $width(state)}]]
lappend placements $state_ram $x $state_y R0
set x [on_site [expr {$x + $state_width + $back_gap}]]
lappend placements [dict get $cw_mems 0] $x $row_y MY

# Put codeword memory 1 flush with the east edge
set cw1_x [expr {$core_ux - $cw_width}]
lappend placements [dict get $cw_mems 1] $cw1_x $row_y R0
set combiner_width [expr {$cw1_x - $x - $cw_width}]

# Fix the macros
foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Report the row
puts [format "Macro row: ingress %.2f um, lane channels %.2f um, state channel %.2f um,\
  combiner channel %.2f um, back gaps %.2f um" \
  $width(ingress) $width(lane) $width(state) $combiner_width $back_gap]
foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  puts [format "Macro %-32s %-16s %-2s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMax]) / $dbu}]]
}

# Keep cells off the macro edges
# A ring of 1.08 um (four rows, twenty sites) gives the router room for the
# pin vias and the M4 stubs and keeps rails from ending at the macro edge.
# Where two backs face each other the two rings close the gap between them.
foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  odb::dbBox_create $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
    [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
  create_blockage -region [list [expr {$lx - $halo}] [expr {$ly - $halo}] $lx [expr {$uy + $halo}]]
  if {$ux < $core_ux} {
    create_blockage -region [list $ux [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]]
  }
  create_blockage -region [list $lx [expr {$ly - $halo}] $ux $ly]
  create_blockage -region [list $lx $uy $ux [expr {$uy + $halo}]]
}
