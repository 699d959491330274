# Lane slice placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place the memory gates first, so that the columns see them
source [file join [file dirname [info script]] memory_gates.tcl]

# Read the columns
source $::env(LANE_SLICE_COLUMNS)
foreach column $lane_slice_columns {
  lassign $column name fields width
  set bits 0
  foreach {pattern lsb msb} $fields {
    incr bits [expr {$msb - $lsb + 1}]
  }
  if {$bits != $width} {
    utl::error FLW 941 "Slice column $name lists $bits bits against its width $width."
  }
  if {$width > 96} {
    utl::error FLW 942 "Slice column $name holds $width bits, more than 96."
  }
}

# Index the macros and the lane registers by RTL name
set banks [dict create]
set cw_mems [dict create]
set macros {}
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.u_ram$} $name -> index]} {
      dict set banks $index $inst
    } elseif {[regexp {^g_cw_mem\[(\d+)\]\.u_cw_mem\.u_ram$} $name -> index]} {
      dict set cw_mems $index $inst
    }
  } elseif {[string match g_lane* $name]} {
    dict set registers [regsub {\$.*$} $name {}] $inst
  }
}
set lane_count [expr {[dict size $banks] / 2}]
if {$lane_count < 1 || $lane_count > 2 || ![dict exists $cw_mems 0]} {
  utl::error FLW 943 "Lane slices need one or two lanes and codeword memory 0;\
    found [dict size $banks] banks."
}

# Collect each column's registers from the lowest row up
set missing {}
set members [dict create]
foreach column $lane_slice_columns {
  lassign $column name fields width
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set list {}
    foreach {pattern lsb msb} $fields {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        set register "g_lane\[$lane\].u_lane.[format $pattern $bit]"
        if {[dict exists $registers $register]} {
          lappend list [dict get $registers $register]
        } else {
          lappend missing $register
        }
      }
    }
    dict set members $lane $name $list
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 944 "[llength $missing] slice registers are missing: [join [lrange $missing 0 9] {, }]"
}

# Find the macro row's keep-out
set keepout_bottom [$core yMax]
set keepout_top [$core yMin]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set below [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
  set above [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
  set keepout_bottom [expr {min($keepout_bottom, [$box yMin] - $below)}]
  set keepout_top [expr {max($keepout_top, [$box yMax] + $above)}]
}

# Gather the rows by height
# Rows stop at the macros, so a level of the core can hold several rows.
set levels [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set level_y [lsort -integer [dict keys $levels]]

# Choose the bands
# Lane 0's band starts at the first whole row above the macro row and lane
# 1's ends at the last whole row below it, each as tall as the tallest
# column. The pitch is kept to an even number of rows so that both lanes
# see the same row orientations.
set band_rows [tcl::mathfunc::max {*}[lmap column $lane_slice_columns {lindex $column 2}]]
set base(0) ""
set top_below ""
for {set index 0} {$index < [llength $level_y]} {incr index} {
  set y [lindex $level_y $index]
  if {[lindex [dict get $levels $y] 0 3] <= $keepout_bottom} {
    set top_below $index
  }
  if {$base(0) eq "" && $y >= $keepout_top} {
    set base(0) $index
  }
}
if {$base(0) eq "" || $base(0) + $band_rows > [llength $level_y]} {
  utl::error FLW 945 "No room for $band_rows slice rows above the macro row."
}
set pitch_rows 0
if {$lane_count == 2} {
  if {$top_below eq ""} {
    utl::error FLW 946 "No row below the macro row."
  }
  set base(1) [expr {$top_below - $band_rows + 1}]
  if {($base(0) - $base(1)) % 2 != 0} {
    incr base(1) -1
  }
  if {$base(1) < 0} {
    utl::error FLW 946 "No room for $band_rows slice rows below the macro row."
  }
  set pitch_rows [expr {$base(0) - $base(1)}]
}
set pitch [expr {[lindex $level_y $base(0)] - [lindex $level_y [expr {$base(0) - $pitch_rows}]]}]

# Measure the logic that feeds each column
# A column claims the cells in its fan-in that no earlier column claimed,
# through the lane's own registers but not past other registers, macros,
# ports or nets of more than 64 pins. The first column's logic sits by the
# banks, west of it, and takes no share of the span.
set claimed [dict create]
dict for {name list} [dict get $members 0] {
  foreach inst $list {
    dict set claimed $inst $name
  }
}
set cone_area [dict create]
foreach column $lane_slice_columns {
  set name [lindex $column 0]
  set area 0.0
  set pending {}
  foreach inst [dict get $members 0 $name] {
    lappend pending [[$inst findITerm D] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [llength [$net getITerms]] > 64} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $claimed $driver]} {
      continue
    }
    set master [$driver getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      if {![string match "g_lane?0?.u_lane.*" [string map {\\ {}} [$driver getName]]]} {
        continue
      }
      set inputs [lmap pin {D ENA} {$driver findITerm $pin}]
    } else {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    dict set claimed $driver $name
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach iterm $inputs {
      if {$iterm ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  dict set cone_area $name $area
}

# Size each column for its widest register
# Repair may later swap a register for a stronger one of its family, so the
# sites that a column takes are kept free for the widest drive, such as
# SDFHx4 for SDFHx1.
set family_width [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set family [regsub {x\d+(p\d+)?_} [$master getName] {x_}]
    if {![dict exists $family_width $family] || [dict get $family_width $family] < [$master getWidth]} {
      dict set family_width $family [$master getWidth]
    }
  }
}
set column_width [dict create]
set column_room [dict create]
foreach column $lane_slice_columns {
  set name [lindex $column 0]
  set widest 0
  set room 0
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach inst [dict get $members $lane $name] {
      set master [$inst getMaster]
      set family [regsub {x\d+(p\d+)?_} [$master getName] {x_}]
      set widest [expr {max($widest, [$master getWidth])}]
      set room [expr {max($room, [dict get $family_width $family])}]
    }
  }
  dict set column_width $name $widest
  dict set column_room $name $room
}

# Spread the columns in proportion to that logic
# The first column stands over the middle of lane 0's channel and the last
# ends at the west edge of the combiner's channel. Each column keeps 1.08 um
# clear to the one before, and the rest of the span is shared out.
set bank0 [[dict get $banks 0] getBBox]
set bank1 [[dict get $banks 1] getBBox]
set cw0 [dict get $cw_mems 0]
set cw0_halo [$cw0 getHalo]
set start [expr {([$bank0 xMax] + [$bank1 xMin]) / 2}]
set end [expr {[[$cw0 getBBox] xMax] + ($cw0_halo eq "NULL" ? 0 : [$cw0_halo xMax])}]
set gap [expr {round(1.08 * $dbu)}]
set total 0.0
set reserved 0
foreach previous [lrange $lane_slice_columns 0 end-1] column [lrange $lane_slice_columns 1 end] {
  set total [expr {$total + [dict get $cone_area [lindex $column 0]]}]
  incr reserved [expr {[dict get $column_width [lindex $previous 0]] + $gap}]
}
set span [expr {$end - $start - [dict get $column_width [lindex $lane_slice_columns end 0]] - $reserved}]

# Gather what is fixed in the band rows
set used_levels {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  for {set index $base($lane)} {$index < $base($lane) + $band_rows} {incr index} {
    lappend used_levels $index
  }
}
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstacles [dict create]
foreach index $used_levels {
  set y [lindex $level_y $index]
  set y_top [lindex [dict get $levels $y] 0 3]
  dict set obstacles $index {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 < $y_top && $y2 > $y} {
      dict lappend obstacles $index [list $x1 $x2]
    }
  }
}

# Put each column on the nearest free site east of the one before
# A column needs the same sites free in every row of both lanes, inside a
# row and clear of taps, so tap cells push it sideways by a few sites.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_x [lindex [dict get $levels [lindex $level_y 0]] 0 0]
set column_x [dict create]
set reach 0.0
set clearance 0
set previous_width ""
set earliest $row_x
foreach column $lane_slice_columns {
  set name [lindex $column 0]
  set width [dict get $column_width $name]
  set room [dict get $column_room $name]
  if {$previous_width ne ""} {
    set reach [expr {$reach + [dict get $cone_area $name]}]
    incr clearance [expr {$previous_width + $gap}]
  }
  set previous_width $width
  set wanted [expr {max($start + $clearance + $span * $reach / $total, $earliest)}]
  set first [expr {$row_x + int(ceil(double($wanted - $row_x) / $site_width)) * $site_width}]
  set found ""
  for {set step 0} {$step < 400 && $found eq ""} {incr step} {
    foreach x [list [expr {$first + $step * $site_width}] [expr {$first - $step * $site_width}]] {
      if {$found ne "" || $x < $earliest} {
        continue
      }
      set free 1
      foreach index $used_levels {
        set inside 0
        foreach segment [dict get $levels [lindex $level_y $index]] {
          lassign $segment x1 x2
          if {$x >= $x1 && $x + $room <= $x2 && ($x - $x1) % $site_width == 0} {
            set inside 1
          }
        }
        if {!$inside} {
          set free 0
          break
        }
        foreach interval [dict get $obstacles $index] {
          if {[lindex $interval 0] < $x + $room && [lindex $interval 1] > $x} {
            set free 0
            break
          }
        }
        if {!$free} {
          break
        }
      }
      if {$free} {
        set found $x
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 947 "No free sites for slice column $name near [expr {double($wanted) / $dbu}] um."
  }
  dict set column_x $name $found
  set earliest [expr {$found + $width + $gap}]
}

# Place and fix the registers
set placed 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach column $lane_slice_columns {
    set name [lindex $column 0]
    set index $base($lane)
    foreach inst [dict get $members $lane $name] {
      set y [lindex $level_y $index]
      $inst setOrient [lindex [dict get $levels $y] 0 2]
      $inst setLocation [dict get $column_x $name] $y
      $inst setPlacementStatus FIRM
      incr placed
      incr index
    }
  }
}

# Report the pattern
proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
puts "Lane slices: $placed registers in [llength $lane_slice_columns] columns, [expr {$lane_count == 1 ? "one lane" : "$lane_count lanes"}],\
  span [microns $start] to [microns $end] um"
for {set lane 0} {$lane < $lane_count} {incr lane} {
  puts "Lane slices: lane $lane from row $base($lane) at y [microns [lindex $level_y $base($lane)]] um, $band_rows rows"
}
if {$lane_count == 2} {
  puts "Lane slices: lane pitch [microns $pitch] um ($pitch_rows rows), lane 1 below lane 0"
}
foreach column $lane_slice_columns {
  lassign $column name fields width
  puts [format "Lane slices: column %-18s x %8s um, %2d bits, %6.1f um2 of logic before it" \
    $name [microns [dict get $column_x $name]] $width [dict get $cone_area $name]]
}

# Write the locations for the checks
set path $::env(LANE_SLICE_PLACEMENT)
file mkdir [file dirname $path]
set table [open $path w]
puts $table "# lane slices in database units: pitch, columns, then lane column row register x y orientation"
puts $table "pitch $pitch"
foreach column $lane_slice_columns {
  set name [lindex $column 0]
  puts $table "column $name [dict get $column_x $name] [dict get $column_width $name]"
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach column $lane_slice_columns {
    set name [lindex $column 0]
    set index 0
    foreach inst [dict get $members $lane $name] {
      lassign [$inst getLocation] x y
      puts $table "register $lane $name $index [string map {\\ {}} [$inst getName]] $x $y [$inst getOrient]"
      incr index
    }
  }
}
close $table
puts "Lane slices: locations in $path"
