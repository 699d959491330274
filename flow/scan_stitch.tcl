# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set max_length $::env(SCAN_CHAIN_MAX_LENGTH)

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Remove a net that feeds nothing, and the ties and buffers behind it
proc prune_net {net} {
  if {$net eq "NULL" || [load_count $net] > 0} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    prune_inst [$driver getInst]
  }
}

proc prune_inst {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [signal_inputs $inst] {
    lappend inputs [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    prune_net $net
  }
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 931 "Port $name is missing."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Find the clock branch of a flop
# A flop is on clk_div2 when its clock passes the divider's gate, however
# many buffers or further gates lie between.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return clk
    }
    set source [$driver getInst]
    if {[regexp $::env(DIVIDER_GATE_PATTERN) [string map {\\ {}} [$source getName]]]} {
      return clk_div2
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      set inputs [signal_inputs $source]
      if {[llength $inputs] != 1} {
        utl::error FLW 932 "Clock of [$inst getName] passes [$source getName], which is no buffer."
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return clk
}

# Collect the swapped flops by clock branch
set tie_net [$block findNet scan_si_tie]
if {$tie_net eq "NULL"} {
  utl::error FLW 933 "The scan input tie is missing; run the scan swap first."
}
set flops [dict create clk {} clk_div2 {}]
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    dict lappend flops [clock_branch $inst] [concat [list $inst] [center_of $inst]]
  }
}
set main_count [llength [dict get $flops clk]]
set div2_count [llength [dict get $flops clk_div2]]
set total [expr {$main_count + $div2_count}]
if {$total > $chain_count * $max_length} {
  utl::error FLW 934 "$total scan flops do not fit $chain_count chains of $max_length."
}

# Share the chains between the branches
# The clk_div2 flops get chains of their own, so no chain passes between
# the branches and no lockup latch is needed.
set div2_chains 0
if {$div2_count > 0} {
  set div2_chains [expr {max(1, round(double($chain_count) * $div2_count / $total))}]
  while {double($div2_count) / $div2_chains > $max_length} {
    incr div2_chains
  }
}
set main_chains [expr {$chain_count - $div2_chains}]
if {$main_count > 0 && double($main_count) / $main_chains > $max_length} {
  utl::error FLW 935 "$main_count flops on clk do not fit $main_chains chains of $max_length."
}

# Order each branch by location
# Each chain takes a vertical strip, runs north along its western half and
# back south along its eastern half, so both ends lie near the south edge.
proc strip_chains {flops count} {
  set chains {}
  if {$count == 0} {
    return $chains
  }
  set sorted [lsort -integer -index 1 $flops]
  set total [llength $sorted]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set strip [lrange $sorted $start [expr {$end - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [concat $north $south]
    set start $end
  }
  return $chains
}
set chains [concat [strip_chains [dict get $flops clk] $main_chains] \
  [strip_chains [dict get $flops clk_div2] $div2_chains]]
set branches [concat [lrepeat $main_chains clk] [lrepeat $div2_chains clk_div2]]

# Match chains to scan ports from west to east
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend ports [list $index [$box xMin]]
}
set ports [lsort -integer -index 1 $ports]
set starts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [lindex $chains $chain 0]
  lappend starts [list $chain [lindex $first 1]]
}
set starts [lsort -integer -index 1 $starts]

# Stitch each chain
lassign $::env(SCAN_BUFFER_CELLS) leaf_buffer tree_buffer
set report {}
for {set rank 0} {$rank < $chain_count} {incr rank} {
  set index [lindex $ports $rank 0]
  set chain [lindex $starts $rank 0]
  set members [lindex $chains $chain]
  set net [net_of_port "scan_in\[$index\]"]
  foreach member $members {
    set flop [lindex $member 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $net
    }
  }

  # Drive scan_out through a buffer, reusing the port buffer where there is one
  set out_net [net_of_port "scan_out\[$index\]"]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [lindex [signal_inputs [$driver getInst]] 0]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    prune_net $old_net
  } else {
    if {$driver ne ""} {
      $driver disconnect
      prune_inst [$driver getInst]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set last [lindex $members end]
    place_near $buffer [lindex $last 1] [lindex $last 2]
  }

  set length [llength $members]
  lappend report [list $index [lindex $branches $chain] $length $length \
    [string map {\\ {}} [[lindex $members 0 0] getName]] \
    [string map {\\ {}} [[lindex $members end 0] getName]]]
}

# Remove the tie
if {[load_count $tie_net] > 0} {
  utl::error FLW 936 "[load_count $tie_net] scan inputs are still tied after stitching."
}
prune_net $tie_net

# Write the chain table
# Every SDFH flop drives its successor from QN, so a chain inverts once per flop.
file mkdir [file dirname $::env(SCAN_CHAINS_FILE)]
set table [open $::env(SCAN_CHAINS_FILE) w]
puts $table "# chain clock length inversions first last"
foreach row [lsort -integer -index 0 $report] {
  puts $table [join $row " "]
}
close $table
set lengths {}
foreach row $report {
  lappend lengths [lindex $row 2]
}
puts "Scan stitch: $total flops, $main_chains chains on clk, $div2_chains on clk_div2,\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops a chain"
puts "Scan stitch: chain table in $::env(SCAN_CHAINS_FILE)"

# Buffer scan enable as a tree
# Buffers and inverter pairs (clock inverters too) that placement put on the enable are taken out
# first, so that the tree is the same whatever the placer did. Loads are
# clustered by location into groups of at most 24, each driven by a buffer
# at its centre, level by level up to the port. The tree's nets are kept
# from later repair, which has no timing to go by on a constant enable.
set root [net_of_port $::env(SCAN_ENABLE_PORT)]
set sinks {}
set old_cells {}
set pending [list $root 0]
while {[llength $pending] > 0} {
  lassign $pending net parity
  set pending [lrange $pending 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(?:CK)?(BUF|INV)} $master -> kind] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend old_cells $inst
      lappend pending [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
    } else {
      if {$parity} {
        utl::error FLW 937 "[$inst getName] takes $::env(SCAN_ENABLE_PORT) inverted."
      }
      lappend sinks $iterm
    }
  }
}
foreach inst $old_cells {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $output_net
}
foreach iterm $sinks {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $root
  }
}

proc cluster {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [cluster [lrange $sorted $half end] $limit $span]]
}

# Leaves drive up to 24 enable pins within 40 um (half perimeter), upper
# buffers up to 8 buffers within 60 um, so that no wire of the tree is long
# enough to break the slew limit. Where a level cannot group within its span,
# the span doubles.
set items {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend items [concat [list $iterm] [center_of [$iterm getInst]]]
  }
}
set sink_count [llength $items]
set level 0
set tree_buffers 0
set span [expr {40 * [$block getDbUnitsPerMicron]}]
while {[llength $items] > 1} {
  set fanout [expr {$level == 0 ? 24 : 8}]
  set groups [cluster $items $fanout $span]
  if {[llength $groups] == [llength $items]} {
    set span [expr {2 * $span}]
    continue
  }
  set next {}
  set group_index 0
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend next [lindex $group 0]
      continue
    }
    set master [expr {$level == 0 ? $leaf_buffer : $tree_buffer}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "scan_en_buffer_${level}_$group_index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    $net setDoNotTouch 1
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    place_near $buffer $x $y
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr tree_buffers
  }
  set items $next
  incr level
  if {$level > 0} {
    set span [expr {max($span, 60 * [$block getDbUnitsPerMicron])}]
  }
}
foreach item $items {
  set iterm [lindex $item 0]
  if {[$iterm getNet] ne $root} {
    $iterm disconnect
    $iterm connect $root
  }
}
puts "Scan stitch: scan enable reaches $sink_count pins through $tree_buffers buffers in $level levels from [$root getName], [llength $old_cells] placement cells replaced"

# Connect the new buffers' supply pins
global_connect
