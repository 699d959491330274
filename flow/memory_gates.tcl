# Memory clock gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Find the gate that drives each macro's clock pin
# A memory gate must drive its macro's clock pin and nothing else, so that
# the gate can stand beside the pin and the tree can join it as one load.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend found $iterm [$driver getInst]
      }
    }
  }
  if {[llength $found] != 2} {
    utl::error FLW 971 "Macro [$inst getName] has [expr {[llength $found] / 2}] clock gates on its pins, not one."
  }
  lassign $found clock_pin gate
  set loads 0
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    utl::error FLW 972 "Memory gate [$gate getName] drives $loads pins, not its macro's clock alone."
  }
  lappend memory_gates $inst $clock_pin $gate
}

# Collect what the gates must not overlap
# Cells that the placer has only spread may still move, so only fixed
# cells and blockages count.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

# Place each gate on the nearest free sites outside the macro's ring
# Rows are tried by their distance from the pin, and sites outward from the
# ring, so the gate lands a few microns from the pin on the pin's side.
set placed 0
foreach {macro clock_pin gate} $memory_gates {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] - [$row_box yMin] != $height} {
      continue
    }
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {abs($row_y - $pin_y) > 4 * $height} {
      continue
    }
    lappend candidates [list [expr {abs($row_y - $pin_y)}] $row]
  }
  set location {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set y [$row_box yMin]
    for {set step 0} {$step < 40} {incr step} {
      if {$west} {
        set x [expr {[$box xMin] - $halo - $width - $step * $site}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
      } else {
        set x [expr {[$box xMax] + $halo + $step * $site}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      }
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      set free 1
      foreach obstacle $obstacles {
        if {[overlaps $obstacle $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          set free 0
          break
        }
      }
      if {$free} {
        set location [list $x $y [$row getOrient]]
        break
      }
    }
    if {[llength $location] > 0} {
      break
    }
  }
  if {[llength $location] == 0} {
    utl::error FLW 973 "No free sites beside the clock pin of [$macro getName]."
  }

  # Fix the gate
  lassign $location x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend obstacles [$gate getBBox]
  incr placed
  set distance [expr {(abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)) / double($dbu)}]
  puts [format "Memory gates: %s (%s) at %.3f %.3f um, %.2f um from the clock pin of %s" \
    [string map {\\ {}} [$gate getName]] [[$gate getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $distance [string map {\\ {}} [$macro getName]]]
}
puts "Memory gates: $placed placed beside their macros"
