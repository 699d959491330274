# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm $::env(CLOCK_ROOT_PORT)] getNet]

# Walk nets and time pins
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc early_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Give every clock a buffer below its source
# The tree builder may leave a source that drives ten registers or fewer
# without a tree. A buffer at its source gives that clock a tree of its own.
# A memory gate drives its macro's clock pin alone and is sized for it, so
# its net keeps no buffer. This step runs before the memories join, so that
# nothing changes a gate's net or the tree after its join is timed.
set sources [list $root_net]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    set memory_gate 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set memory_gate 1
      }
    }
    if {$memory_gate} {
      puts "Clock finish: [$net getName] drives a memory's clock pin from its own gate; no buffer"
    } else {
      lappend sources $net
    }
  }
}
set mended 0
foreach net $sources {
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_buffer [$iterm getInst]]} {
      incr buffers
    } else {
      incr sinks
    }
  }
  if {$sinks > 0 && $buffers == 0} {
    set label [string map {\\ {} . _ / _ \[ _ \] _} [$net getName]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CLOCK_MEND_BUFFER) \
      -buffer_name clock_mend_$label -net_name clock_mend_$label
    puts "Clock finish: [$net getName] drove $sinks sinks with no tree; a buffer added"
    incr mended
  } elseif {$sinks > 0} {
    puts "Clock finish: [$net getName] drives $sinks sinks beside $buffers tree buffers"
  }
}
if {$mended > 0} {
  detailed_placement
}

# List the ungated tree from the root
# Only nets that carry the clock upright and pass no gate may feed a
# memory; a net behind a gate would stop the memory with it.
set tree_nets [list $root_net]
set pending [list $root_net 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net parity]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set inverted [expr {[string match *INV* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
    if {!$inverted} {
      lappend tree_nets [$output getNet]
    }
    lappend pending [$output getNet] $inverted
  }
}
puts "Clock finish: [llength $tree_nets] upright ungated nets in the tree of [$root_net getName]"

# Find the registers that write a memory
# The search goes back from each data, address and control input through
# logic to the registers that launch it, and stops at any register or
# memory.
proc memory_writers {inst} {
  set writers [dict create]
  set seen [dict create]
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [clock_driver $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} {
      continue
    }
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL"} {
      if {![string match ICG* [[$source getMaster] getName]]} {
        dict set writers [$source getName] $clock_pin
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [dict values $writers]
}

# Time each tree net at its driver
set net_arrivals [dict create]
foreach net $tree_nets {
  set driver [clock_driver $net]
  if {$driver ne ""} {
    dict set net_arrivals $net [late_arrival $driver]
  }
}

# Keep each tree load's arrival from before any join
# A memory's load on a tree net delays every register below it, and the
# delays of several joins add up, so each is measured from here.
set baseline [dict create]
foreach net [dict keys $net_arrivals] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set baseline $iterm [late_arrival $iterm]
    }
  }
}

# Join each memory gate to the register tree
# Each upright tree net near the gate is tried, straight and through a
# buffer beside the gate in each listed size, largest first, and the
# macro's clock pin is timed through the gate with the gate on that net.
# Wire delay does not shrink at the fast corner as cell delay does, so a
# long straight wire seldom keeps the memory ahead there, and a buffer from
# the level above the leaves lands about on the leaves: a smaller buffer
# from higher up mostly wins.
set buffer_masters [lmap name $::env(MEMORY_CLOCK_BUFFERS) {[ord::get_db] findMaster $name}]
set guard $::env(MEMORY_CLOCK_GUARD)
set slew_limit $::env(MEMORY_CLOCK_SLEW)
set shift_limit $::env(MEMORY_CLOCK_SHIFT)
set shift_weight $::env(MEMORY_CLOCK_SHIFT_WEIGHT)
foreach entry $::memory_gates {
  lassign $entry gate_name name pin
  set gate [$block findInst $gate_name]
  set join_pin [$gate findITerm CLK]
  set memory [$block findInst $name]
  set clock_pin [$memory findITerm $pin]
  set gate_xy [iterm_xy $join_pin]
  set writers [memory_writers $memory]
  if {[llength $writers] == 0} {
    utl::error FLW 961 "Memory $name has no writing register."
  }
  set writer_late [tcl::mathfunc::min {*}[lmap iterm $writers {late_arrival $iterm}]]
  set writer_early [tcl::mathfunc::min {*}[lmap iterm $writers {early_arrival $iterm}]]

  # Stand a buffer beside the gate, away from the macro
  set label [string map {\\ {} . _ \[ _ \] _} $name]
  set buffer [odb::dbInst_create $block [lindex $buffer_masters 0] memory_clock_$label]
  set buffer_net [odb::dbNet_create $block memory_clock_net_$label]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  set gate_box [$gate getBBox]
  set memory_box [$memory getBBox]
  if {[$gate_box xMax] <= [$memory_box xMin]} {
    set x [expr {[$gate_box xMin] - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$gate_box xMax]}]
  }
  $buffer setLocation $x [$gate_box yMin]
  $buffer setPlacementStatus PLACED

  # Time every way onto every tree net near the gate
  set best {}
  set best_cost 1e9
  set tries 0
  dict for {net arrival} $net_arrivals {
    if {$arrival + $guard > $writer_late ||
        [distance [iterm_xy [clock_driver $net]] $gate_xy] > $::env(MEMORY_CLOCK_REACH_UM)} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $baseline $iterm]} {
        lappend loads $iterm [dict get $baseline $iterm]
      }
    }
    foreach way [concat straight $buffer_masters] {
      if {$way eq "straight"} {
        $join_pin connect $net
      } else {
        $buffer swapMaster $way
        $join_pin connect $buffer_net
        [$buffer findITerm A] connect $net
      }
      estimate_parasitics -placement
      incr tries
      set late [late_arrival $clock_pin]
      set early [early_arrival $clock_pin]
      set slew [get_property [get_pins [pin_name $clock_pin]] slew_max]
      set gate_slew [get_property [get_pins [pin_name $join_pin]] slew_max]
      set shift 0.0
      foreach {iterm before} $loads {
        set shift [expr {max($shift, [late_arrival $iterm] - $before)}]
      }
      set in_time [expr {$late + $guard <= $writer_late && $early + $guard <= $writer_early}]
      set cost [expr {$writer_late - $late + $shift_weight * $shift}]
      if {$in_time && max($slew, $gate_slew) <= $slew_limit && $shift <= $shift_limit && $cost < $best_cost} {
        set best [list $net $way $late $early $slew $gate_slew $shift]
        set best_cost $cost
      }
      $join_pin disconnect
      [$buffer findITerm A] disconnect

      # Smaller buffers only come later
      if {$way ne "straight" && !$in_time} {
        break
      }
    }
  }
  if {[llength $best] == 0} {
    utl::error FLW 962 "No tree net near [string map {\\ {}} $gate_name] clocks its memory before its writers."
  }

  # Take the best way
  lassign $best net way late early slew gate_slew shift
  if {$way eq "straight"} {
    $join_pin connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    set how straight
  } else {
    $buffer swapMaster $way
    $join_pin connect $buffer_net
    [$buffer findITerm A] connect $net
    set how "through [$way getName]"
  }
  puts [format "Clock finish: %s on %s %s (%d tries, %d writers); memory late %.1f ps against %.1f,\
    early %.1f against %.1f, slew %.1f ps at the memory and %.1f at the gate, tree loads %.1f ps later" \
    [string map {\\ {}} $gate_name] [$net getName] $how $tries [llength $writers] \
    $late $writer_late $early $writer_early $slew $gate_slew $shift]
}
estimate_parasitics -placement
detailed_placement

# Time with the tree, in both modes
source $::env(TIMING_MODES_TCL)
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
}
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "Clock finish: %s setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
}
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "Clock finish: %s setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
