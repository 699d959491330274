# Functional ECO from written netlist edits

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source $::env(TIMING_MODES_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc eco_fail {text} {
  puts "ECO: FAIL, $text"
  exit 1
}

proc eco_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Connect a pin to a net that repair keeps its hands off
proc eco_attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc eco_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets that carry a net's value through the start layout's buffers
set new_set [dict create]
proc eco_copies {net} {
  global new_set
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[lsearch -exact $found $current] >= 0} {
      continue
    }
    lappend found $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [eco_is_buffer $inst] && ![dict exists $new_set $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Nets that a scan path reaches through buffers and inverters
proc eco_scan_reach {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[lsearch -exact $found $current] >= 0} {
      continue
    }
    lappend found $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Pick the copy of a net whose driver lies nearest to a point
proc eco_nearest {nets point} {
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      set place $point
      set distance 1e12
    } else {
      set distance [eco_distance [eco_center [$driver getInst]] $point]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Measure the watched paths and the endpoints of the change
# ECO_WATCH names the register inputs whose slack the change puts at risk.
proc eco_timing {label} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set loop [get_pins -quiet $::env(ECO_WATCH)]
  if {[llength $loop] == 0} {
    eco_fail "no pin matches $::env(ECO_WATCH)"
  }
  set loop_slack 1e9
  foreach pin $loop {
    set loop_slack [expr {min($loop_slack, [get_property $pin slack_max])}]
  }
  puts [format "ECO %s: slow setup WNS %.1f ps, fast hold WNS %.1f ps; %s setup %.1f ps" \
    $label [worst_slack -max -scene slow] [worst_slack -min -scene fast] $::env(ECO_WATCH_NAME) $loop_slack]
  report_checks -path_delay max -scene slow -group_path_count 30 -format end > $::env(REPORTS_DIR)/7_eco_ends_$label.rpt
  report_checks -path_delay min -scene fast -group_path_count 30 -format end >> $::env(REPORTS_DIR)/7_eco_ends_$label.rpt
  report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/7_eco_paths_$label.rpt
  report_checks -path_delay max -scene slow -through $loop -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/7_eco_loop_$label.rpt
}

# Read the edits
source $::env(ECO_EDITS)
puts "ECO: [llength $eco_registers] registers, [llength $eco_cells] gates, [llength $eco_moves] moved pins"

# Time the start
eco_timing before

# Record the start, and open routing edits
set start_insts [$block getInsts]
global_route -start_incremental

# Create the nets and cells
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set new_insts {}
set register_qn [dict create]
foreach entry $eco_registers {
  lassign $entry name gate data
  set inst [odb::dbInst_create $block $scan_flop $name]
  if {$inst eq "NULL"} {
    eco_fail "cannot create register $name"
  }
  set qn [odb::dbNet_create $block "${name}_eco_qn"]
  [$inst findITerm QN] connect $qn
  dict set register_qn $name $qn
  lappend new_insts $inst
}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    eco_fail "cannot create $name of $master_name"
  }
  lappend new_insts $inst
}

# Connect them
set near_pins {}
proc eco_resolve {ref} {
  global register_qn
  lassign $ref kind name
  switch $kind {
    new - old - near {
      return [eco_net $name]
    }
    register {
      if {![dict exists $register_qn $name]} {
        eco_fail "no new register $name"
      }
      return [dict get $register_qn $name]
    }
    default {
      eco_fail "unknown net kind $kind"
    }
  }
}
foreach entry $eco_connections {
  lassign $entry name pin ref
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $name/$pin"
  }
  $iterm connect [eco_resolve $ref]
  if {[lindex $ref 0] eq "near"} {
    lappend near_pins $iterm
  }
}
foreach entry $eco_registers {
  lassign $entry name gate data
  set inst [eco_inst $name]
  [$inst findITerm D] connect [eco_resolve $data]
  if {[lindex $data 0] eq "near"} {
    lappend near_pins [$inst findITerm D]
  }
}

# Move the pins whose logic changed
set moved_insts {}
foreach entry $eco_moves {
  lassign $entry name pin ref
  set iterm [[eco_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_resolve $ref]
  lappend moved_insts [eco_inst $name]
}

# Aim each new cell at its neighbours
# A cell aims at the start layout's cells on its nets, drivers of its inputs and sinks of its
# output, and, where it has none, at the new cells around it. A buffered net such as a reset
# has copies all over the die, so it sets no aim.
foreach inst $new_insts {
  dict set new_set $inst 1
}
set aims [dict create]
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[lsearch -exact $near_pins $iterm] >= 0 && [llength [eco_copies $net]] > 1} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [dict exists $new_set $other_inst]} {
        continue
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal] || [$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend points [eco_center $other_inst]
      }
    }
  }
  dict set aims $inst $points
}
set positions [dict create]
foreach inst $new_insts {
  set points [dict get $aims $inst]
  if {[llength $points] > 0} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set positions $inst [list $x $y]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[llength [dict get $aims $inst]] > 0} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $positions $other_inst]} {
          lappend points [dict get $positions $other_inst]
        }
      }
    }
    if {[llength $points] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set positions $inst [list $x $y]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $positions $inst]} {
    eco_fail "[$inst getName] has no neighbour to aim at"
  }
}

# Take the fill out around each aim
# Fill within a few sites and rows of a new cell's aim comes out, and what the placed cells do not
# cover goes back afterwards under its own name, so that only the fill they replace is lost.
set fill_masters [lmap name $::env(FILL_CELLS) {string trim $name}]
set window_x [expr {int(3.0 * $dbu)}]
set window_y [expr {int(0.6 * $dbu)}]
set removed_fill {}
foreach inst $start_insts {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set center [eco_center $inst]
  foreach new_inst $new_insts {
    set aim [dict get $positions $new_inst]
    if {abs([lindex $aim 0] - [lindex $center 0]) <= $window_x && abs([lindex $aim 1] - [lindex $center 1]) <= $window_y} {
      lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        {*}[$inst getLocation] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "ECO: [llength $removed_fill] fill cells taken out"

# Place the new cells, with every start cell held
set held [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst]} {
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $positions $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
set moved 0
foreach inst $new_insts {
  set distance [eco_distance [eco_center $inst] [dict get $positions $inst]]
  set moved [expr {max($moved, $distance)}]
}
puts [format "ECO: new cells placed, at most %.2f um from their aims" [expr {double($moved) / $dbu}]]


# Hang the new registers on their gated clocks
# Each goes to the nearest leaf of its gate's tree.
proc eco_leaves {gate_name} {
  set root [[[eco_inst $gate_name] findITerm GCLK] getNet]
  set leaves {}
  foreach net [eco_copies $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![eco_is_buffer [$iterm getInst]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}
set gate_leaves [dict create sum [eco_leaves u_combiner.u_sum_gate.u_icg] pipe [eco_leaves u_combiner.u_pipe_gate.u_icg] \
  count [eco_leaves u_status.u_count_gate.u_icg]]
set clock_nets [dict create]
foreach entry $eco_registers {
  lassign $entry name gate
  set inst [eco_inst $name]
  set leaf [eco_nearest [dict get $gate_leaves $gate] [eco_center $inst]]
  eco_attach [$inst findITerm CLK] $leaf
  dict set clock_nets [$leaf getName] 1
}
puts "ECO: clock leaves that gain registers: [lsort [dict keys $clock_nets]]"

# Take the nearest copy of each buffered net
set scan_enable [eco_copies [[$block findBTerm scan_en] getNet]]
foreach entry $eco_registers {
  set inst [eco_inst [lindex $entry 0]]
  eco_attach [$inst findITerm SE] [eco_nearest $scan_enable [eco_center $inst]]
}
foreach iterm $near_pins {
  set net [$iterm getNet]
  set nearest [eco_nearest [eco_copies $net] [eco_center [$iterm getInst]]]
  if {$nearest ne $net} {
    $iterm disconnect
    eco_attach $iterm $nearest
  }
}

# Stitch each new register into the chain of its nearest scan flop on the same leaf
set table_file $::env(ECO_CHAINS_IN)
set rows {}
set handle [open $table_file r]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend rows $line
  }
}
close $handle
set chain_of [dict create]
set added [dict create]
set first_of [dict create]
foreach row $rows {
  lassign $row index
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while 1 {
    set next ""
    foreach copy [eco_scan_reach $net] {
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    dict set chain_of $next $index
    set net [[$next findITerm QN] getNet]
  }
}
puts "ECO: [dict size $chain_of] flops on the chains"
set listed 0
foreach row $rows {
  incr listed [lindex $row 2]
}
if {$listed != [dict size $chain_of]} {
  eco_fail "the chain table lists $listed flops, the walk found [dict size $chain_of]"
}
foreach entry $eco_registers {
  set inst [eco_inst [lindex $entry 0]]
  set leaf [[$inst findITerm CLK] getNet]
  set best ""
  set best_distance 0
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![dict exists $chain_of $other]} {
      continue
    }
    set distance [eco_distance [eco_center $other] [eco_center $inst]]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_fail "no chain flop on the leaf of [$inst getName]"
  }

  # Insert ahead of the chosen flop, so that only scan inputs change nets
  set scan_input [$best findITerm SI]
  set before [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $before
  dict set first_of [dict get $chain_of $best] [string map {\\ {}} [$best getName]] [$inst getName]
  dict set chain_of $inst [dict get $chain_of $best]
  dict incr added [dict get $chain_of $best]
}
set handle [open $::env(SCAN_CHAINS_FILE) w]
puts $handle "# chain clock length inversions first last"
foreach row $rows {
  lassign $row index branch length inversions first last
  set extra [expr {[dict exists $added $index] ? [dict get $added $index] : 0}]
  set first_name [string map {\\ {}} $first]
  while {[dict exists $first_of $index] && [dict exists [dict get $first_of $index] $first_name]} {
    set first_name [string map {\\ {}} [dict get [dict get $first_of $index] $first_name]]
  }
  set first $first_name
  if {$length + $extra > 500} {
    eco_fail "chain $index would hold [expr {$length + $extra}] flops"
  }
  puts $handle [join [list $index $branch [expr {$length + $extra}] [expr {$inversions + $extra}] $first $last] " "]
}
close $handle
puts "ECO: chains that gain registers: $added"

# Connect the supplies of the new cells
global_connect

# Route the touched nets again
set touched [dict create]
foreach inst [concat $new_insts $moved_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/7_1_eco_drc.rpt

# Time the routed change
eco_timing routed

# Repair the new logic
# The start layout's cells are held as they are, so repair sizes and buffers only what the change
# added, on the nets that it touched.
# Repair legalizes the cells it inserts by shifting their neighbours, so ECO_LOCK_HELD also locks
# the held cells in place while it runs. Release 1.2's ECO ran without it, and its frozen check
# found no cell moved, so it keeps that setting to rebuild byte for byte.
set lock_held [expr {[info exists ::env(ECO_LOCK_HELD)] && $::env(ECO_LOCK_HELD)}]
dict for {inst status} $held {
  $inst setDoNotTouch 1
  if {$lock_held} {
    $inst setPlacementStatus LOCKED
  }
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
dict for {inst status} $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $held {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
set added_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $held $inst]} {
    lappend added_insts $inst
  }
}
puts "ECO: [expr {[llength $added_insts] - [llength $new_insts]}] cells added by repair, [llength $added_insts] in all"
set touched [dict create]
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/7_1_eco_drc.rpt

# Put back the fill that the new cells do not cover
set replaced_fill {}
foreach entry $removed_fill {
  lassign $entry name master_name orient x y status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set covered 0
  foreach inst $added_insts {
    set box [$inst getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend replaced_fill $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
set handle [open $::env(RESULTS_DIR)/7_1_eco_fill.txt w]
puts $handle [join [lsort $replaced_fill] "\n"]
close $handle
puts "ECO: [llength $replaced_fill] fill cells replaced by new cells, the rest put back"

# Fill the gaps that are left
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
check_placement -verbose

# Time the result
eco_timing after

# Write the database, the DEF, the netlist and the parasitics
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PRE_FINAL_REPORT_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
puts "ECO: wrote 6_final.odb, .def, .v, .sdc and .spef"
