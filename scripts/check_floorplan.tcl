# Floorplan rules

set failures 0
set checked 0

proc report {passed item figure} {
  global failures checked
  incr checked
  if {$passed} {
    puts "check_floorplan: PASS $item: $figure"
  } else {
    puts "check_floorplan: FAIL $item: $figure"
    incr failures
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc overlap {box_a box_b} {
  lassign $box_a ax1 ay1 ax2 ay2
  lassign $box_b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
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

proc clock_branch {inst} {
  global branch_of_net
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return "(clock pin open)"
  }

  # Walk up to the divider gate or the clock port
  set net [$clock getNet]
  set path {}
  for {set step 0} {$step < 100} {incr step} {
    set name [$net getName]
    if {[info exists branch_of_net($name)]} {
      set branch $branch_of_net($name)
      break
    }
    lappend path $name
    set driver [driver_of $net]
    if {$driver eq ""} {
      set branch "(undriven clock net $name)"
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set branch [expr {[$driver getName] eq "clk" ? "clk" : "(clocked from port [$driver getName])"}]
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match u_clocks.u_div_gate.* [plain [$source getName]]]} {
      set branch clk_div2
      break
    } elseif {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $source]] == 1 && [regexp {^(BUF|INV|HB)} $master]} {
      set net [[lindex [signal_inputs $source] 0] getNet]
    } else {
      set branch "(clocked from [plain [$source getName]], $master)"
      break
    }
    if {$net eq "NULL"} {
      set branch "(open clock input on [plain [$source getName]])"
      break
    }
  }
  if {$step == 100} {
    set branch "(no clock source within 100 levels)"
  }
  foreach name $path {
    set branch_of_net($name) $branch
  }
  return $branch
}

proc check_design {} {
  foreach name {CHECK_LEFS CHECK_FLOORPLAN_DEF CHECK_DEF CHECK_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_DEF) $::env(CHECK_CONFIG)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  # Read the libraries
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  set top_level [layer_level M7]
  if {$top_level < 0} {
    error "the technology has no M7"
  }

  # Measure utilization at the floorplan
  puts "check_floorplan: reading $::env(CHECK_FLOORPLAN_DEF)"
  read_def $::env(CHECK_FLOORPLAN_DEF)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  report [expr {$utilization >= 45.0 && $utilization <= 60.0}] "utilization at floorplan" \
    [format "%.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2), allowed 45 to 60%%" \
      $utilization [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}]]
  odb::dbChip_destroy [[ord::get_db] getChip]

  # Read the placed design
  puts "check_floorplan: reading $::env(CHECK_DEF)"
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_box [box_of $core]
  puts "check_floorplan: core [microns [$core dx]] x [microns [$core dy]] um, die [microns [$die dx]] x [microns [$die dy]] um"

  # Check the macro row plan
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set planned {}
  set bank_count 0
  foreach inst $macros {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {^g_bank\[(\d+)\]\.u_bank\.u_ram$} $name -> bank]} {
      set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
      set rank [expr {$bank * 2}]
      incr bank_count
    } elseif {$master eq "fakeram_256x64" && $name eq "u_state_ram.u_ram"} {
      set orient R0
      set rank 1000
    } elseif {$master eq "fakeram7_256x256" && [regexp {^g_cw_mem\[([01])\]\.u_cw_mem\.u_ram$} $name -> memory]} {
      set orient [expr {$memory == 0 ? "MY" : "R0"}]
      set rank [expr {1001 + $memory}]
    } else {
      report 0 "macro $name" "$master has no planned place"
      continue
    }
    lappend planned [list $rank $inst $orient]
  }
  report [expr {[llength $planned] == 3 + $bank_count && $bank_count >= 2 && $bank_count % 2 == 0}] \
    "macro count" "[llength $macros] macros, $bank_count sample banks, planned 2 banks a lane, 1 state table, 2 codeword memories"

  set keepouts {}
  foreach blockage [$block getBlockages] {
    lappend keepouts [list "placement blockage" [box_of [$blockage getBBox]] ""]
  }
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set box [$inst getBBox]
      lappend keepouts [list "halo of [plain [$inst getName]]" [list [expr {[$box xMin] - [$halo xMin]}] \
        [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]] $inst]
    }
  }
  report [expr {[llength $keepouts] > 0}] "keep-outs" "[llength $keepouts] blockages and halos read"

  set previous_x ""
  foreach entry [lsort -integer -index 0 $planned] {
    lassign $entry rank inst orient
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    report [expr {[$inst getOrient] eq $orient}] "macro $name orientation" "[$inst getOrient], planned $orient"
    report [expr {$status in {FIRM FIXED LOCKED COVER}}] "macro $name placement" $status
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    report $inside "macro $name inside the core" "([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]])"
    set offset [expr {([$box yMin] - [$die yMin]) % 2160}]
    report [expr {$offset == 0}] "macro $name on the row and M4 track grid" "[microns $offset] um off the 2.16 um grid"
    if {$previous_x ne ""} {
      report [expr {[$box xMin] > $previous_x}] "macro $name in row order" "west edge [microns [$box xMin]] um"
    }
    set previous_x [$box xMin]
    set hits {}
    foreach keepout $keepouts {
      lassign $keepout kind keepout_box owner
      if {$owner ne $inst && [overlap [box_of $box] $keepout_box]} {
        lappend hits $kind
      }
    }
    foreach other $macros {
      if {$other ne $inst && [overlap [box_of $box] [box_of [$other getBBox]]]} {
        lappend hits [plain [$other getName]]
      }
    }
    report [expr {[llength $hits] == 0}] "macro $name clear of keep-outs" \
      [expr {[llength $hits] == 0 ? "no overlap" : "overlaps [join $hits {, }]"}]
  }
  set last [lindex [lsort -integer -index 0 $planned] end 1]
  if {$last ne ""} {
    report [expr {[[$last getBBox] xMax] == [$core xMax]}] "codeword memory 1 flush with the east edge" \
      "[microns [expr {[$core xMax] - [[$last getBBox] xMax]}]] um from the core edge"
  }

  # Check pin edges and layers
  set edges {
    left {s_axis_smp_* s_axis_dsc_*}
    right {m_axis_cw_*}
    top {clk rst_n s_axil_* axil_phase}
    bottom {scan_en scan_in* scan_out*}
  }
  set counts [dict create left 0 right 0 top 0 bottom 0]
  set wrong {}
  set high {}
  set cw1_span ""
  foreach entry $planned {
    if {[lindex $entry 0] == 1002} {
      set cw1_box [[lindex $entry 1] getBBox]
      set cw1_span [list [$cw1_box yMin] [$cw1_box yMax]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set planned_edge ""
    foreach {edge patterns} $edges {
      foreach pattern $patterns {
        if {$planned_edge eq "" && [string match $pattern $name]} {
          set planned_edge $edge
        }
      }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          lappend high "$name on [[$shape getTechLayer] getName]"
        }
        set edge ""
        if {[$shape xMin] <= [$die xMin]} {
          set edge left
        } elseif {[$shape xMax] >= [$die xMax]} {
          set edge right
        } elseif {[$shape yMin] <= [$die yMin]} {
          set edge bottom
        } elseif {[$shape yMax] >= [$die yMax]} {
          set edge top
        }
        if {$edge eq "" || $edge ne $planned_edge} {
          lappend wrong "$name on [expr {$edge eq {} ? {no edge} : $edge}], planned [expr {$planned_edge eq {} ? {none} : $planned_edge}]"
        } else {
          dict incr counts $edge
        }
        if {$edge eq "right" && $cw1_span ne "" && $level < [layer_level M6] && \
          [$shape yMax] > [lindex $cw1_span 0] && [$shape yMin] < [lindex $cw1_span 1]} {
          lappend wrong "$name beside codeword memory 1 on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  report [expr {[llength $wrong] == 0}] "pin edges" \
    "[dict get $counts left] west, [dict get $counts right] east, [dict get $counts top] north, [dict get $counts bottom] south[expr {[llength $wrong] ? "; [join $wrong {; }]" : ""}]"
  report [expr {[llength $high] == 0}] "pin layers up to M7" \
    [expr {[llength $high] == 0 ? "all pins on M7 or below" : [join $high {; }]}]

  # Check routing layer settings
  set settings {}
  set config [open $::env(CHECK_CONFIG)]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w*ROUTING_LAYER\w*|IO_PLACER_[HV])\s*[:?+]?=\s*(.*?)\s*$} $line -> variable value]} {
      lappend settings $variable $value
    }
  }
  close $config
  set above {}
  foreach {variable value} $settings {
    foreach layer $value {
      set level [layer_level $layer]
      if {$level < 0 || $level > $top_level} {
        lappend above "$variable = $layer"
      }
    }
  }
  report [expr {[dict exists $settings MAX_ROUTING_LAYER] && [llength $above] == 0}] "routing layer settings" \
    "[join [lmap {variable value} $settings {string cat $variable " " $value}] {, }][expr {[llength $above] ? "; above M7: [join $above {, }]" : ""}]"
  set limit [$block getMaxRoutingLayer]
  if {$limit >= 0} {
    report [expr {$limit <= $top_level}] "database routing limit" "level $limit, M7 is $top_level"
  }
  set def_file [open $::env(CHECK_DEF)]
  set in_nets 0
  set high_wires 0
  while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {(ROUTED|NEW)\s+(M8|M9|Pad)\b} $line]} {
      incr high_wires
    }
  }
  close $def_file
  report [expr {$high_wires == 0}] "signal wires up to M7" "$high_wires wire segments on M8 or above"

  # Trace the scan chains from each scan output back to its input
  set scan_inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
  set scan_outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
  set chains {}
  set chain_flops {}
  set chained 0
  for {set index 0} {$index < $scan_outputs} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set inversions 0
    set lockups 0
    set last ""
    set start ""
    set broken ""
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
      if {$net eq "NULL"} {
        set broken "open net"
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        set broken "undriven net [$net getName]"
        break
      }
      if {[string match *dbBTerm* $driver]} {
        set start [$driver getName]
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm SI] ne "NULL"} {
        incr length
        lappend flops $inst
        if {[string match QN [[$driver getMTerm] getName]]} {
          incr inversions
        }
        if {$last eq ""} {
          set last [plain [$inst getName]]
        }
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match DLL* $master] || [string match DHL* $master]} {
        incr lockups
        set net [[$inst findITerm D] getNet]
      } elseif {[llength [signal_inputs $inst]] == 1 && [regexp {^(BUF|INV|HB)} $master -> kind]} {
        if {$kind eq "INV"} {
          incr inversions
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
      } else {
        set broken "passes [plain [$inst getName]] ($master)"
        break
      }
    }
    if {$broken ne ""} {
      report 0 "scan chain $index" "broken: $broken"
      continue
    }
    incr chained $length
    set problems {}
    if {$start ne "scan_in\[$index\]"} {
      lappend problems "starts at $start"
    }
    if {$length > 500} {
      lappend problems "over 500 flops"
    }
    if {[regexp {stage_q\[0\]} $last]} {
      lappend problems "ends on $last"
    }
    report [expr {[llength $problems] == 0}] "scan chain $index" \
      "$length flops, $inversions inversions, $lockups lockup latches, from $start, last $last[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
    dict set chains $index [list $length $inversions]
    dict set chain_flops $index $flops
  }
  report [expr {[dict size $chains] == 32 && $scan_inputs == 32 && $scan_outputs == 32}] "scan chain count" \
    "[dict size $chains] complete chains, $scan_inputs scan inputs, $scan_outputs scan outputs, 32 planned"
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  report [expr {$scan_flops == $chained}] "scan flops in chains" "$chained of $scan_flops"

  # Sort each chain's flops by clock branch
  # Every chain must stay on one branch. A chain from clk into clk_div2 would need a lockup
  # latch or about 110 ps of hold fixing, and the shift simulation would not show it.
  set on_one 0
  set divided {}
  set mixed {}
  set unknown {}
  dict for {index flops} $chain_flops {
    set counts [dict create]
    foreach inst $flops {
      set branch [clock_branch $inst]
      if {$branch ni {clk clk_div2}} {
        lappend unknown "[plain [$inst getName]] $branch"
      }
      dict incr counts $branch
    }
    set text [join [lmap {branch count} $counts {string cat $count " " $branch}] {, }]
    if {[dict size $counts] == 1 && [lindex [dict keys $counts] 0] in {clk clk_div2}} {
      incr on_one
      if {[dict exists $counts clk_div2]} {
        lappend divided "chain $index: $text"
      }
    } else {
      lappend mixed "chain $index: $text"
    }
  }
  report [expr {$on_one == $scan_outputs && [llength $divided] > 0}] "scan chains on one clock branch" \
    "$on_one of $scan_outputs[expr {[llength $divided] ? " ([join $divided {; }])" : ", no chain on clk_div2"}][expr {[llength $mixed] ? "; mixed [join $mixed {; }]" : ""}][expr {[llength $unknown] ? "; [llength $unknown] without a branch, first [lindex $unknown 0]" : ""}]"

  # Compare with the chain table of the flow
  # Lengths must match and inversions only in parity: repair after stitching may put a pair of
  # inverters into a chain's path, which shifts the same data.
  if {[info exists ::env(CHECK_SCAN_CHAINS)] && $::env(CHECK_SCAN_CHAINS) ne ""} {
    set table [open $::env(CHECK_SCAN_CHAINS)]
    set mismatches {}
    set rows 0
    foreach line [split [read $table] "\n"] {
      if {[regexp {^\s*(\d+)\s+\S+\s+(\d+)\s+(\d+)} $line -> index length inversions]} {
        incr rows
        if {![dict exists $chains $index]
            || [lindex [dict get $chains $index] 0] != $length
            || ([lindex [dict get $chains $index] 1] - $inversions) % 2 != 0} {
          lappend mismatches $index
        }
      }
    }
    close $table
    report [expr {$rows == [dict size $chains] && [llength $mismatches] == 0}] "scan chain table" \
      "$rows rows in $::env(CHECK_SCAN_CHAINS)[expr {[llength $mismatches] ? ", differ on chains $mismatches" : ", equal to the traced chains in length and inversion parity"}]"
  }

  # Check the lane slice columns
  if {![info exists ::env(CHECK_SLICE_COLUMNS)] || $::env(CHECK_SLICE_COLUMNS) eq ""} {
    return
  }
  puts "check_floorplan: reading $::env(CHECK_SLICE_COLUMNS)"
  source $::env(CHECK_SLICE_COLUMNS)
  set widths {}
  set wrong {}
  foreach column $lane_slice_columns {
    lassign $column name fields width
    set bits 0
    foreach {pattern lsb msb} $fields {
      incr bits [expr {$msb - $lsb + 1}]
    }
    lappend widths $width
    if {$bits != $width || $width > 96} {
      lappend wrong "$name lists $bits bits for width $width"
    }
  }
  report [expr {[llength $widths] > 0 && [llength $wrong] == 0}] "slice column widths" \
    "[llength $widths] columns of [tcl::mathfunc::min {*}$widths] to [tcl::mathfunc::max {*}$widths] bits, at most 96 allowed[expr {[llength $wrong] ? "; [join $wrong {; }]" : ""}]"

  # Read the planned locations
  puts "check_floorplan: reading $::env(CHECK_SLICE_PLACEMENT)"
  set table [open $::env(CHECK_SLICE_PLACEMENT)]
  set planned_pitch ""
  set planned [dict create]
  set unparsed {}
  foreach line [split [read $table] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    } elseif {[regexp {^pitch (\d+)$} $line -> value]} {
      set planned_pitch $value
    } elseif {[regexp {^column \S+ \d+ \d+$} $line]} {
      continue
    } elseif {[regexp {^register (\d+) (\S+) (\d+) (\S+) (\d+) (\d+) (\S+)$} $line -> lane column row name x y orient]} {
      dict lappend planned "$lane $column" [list [regsub {\$.*$} $name {}] $x $y $orient]
    } else {
      lappend unparsed $line
    }
  }
  close $table
  set pitch_text missing
  if {$planned_pitch ne ""} {
    set pitch_text "[microns $planned_pitch] um"
  }
  report [expr {[llength $unparsed] == 0 && $planned_pitch ne ""}] "slice locations file" \
    "[dict size $planned] lane columns, pitch $pitch_text[expr {[llength $unparsed] ? ", unparsed: [lindex $unparsed 0]" : ""}]"

  # Index the rows and the lane registers
  set levels [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set level_y [lsort -integer [dict keys $levels]]
  set row_height [expr {[lindex $level_y 1] - [lindex $level_y 0]}]
  set registers [dict create]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string match g_lane* $name]} {
      dict set registers [regsub {\$.*$} $name {}] $inst
    }
  }

  # Compare each register with the definition and its planned site
  set lane_count [expr {$bank_count / 2}]
  set total 0
  set missing {}
  set renamed {}
  set off {}
  set illegal {}
  set places [dict create]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach column $lane_slice_columns {
      lassign $column name fields width
      set plan [expr {[dict exists $planned "$lane $name"] ? [dict get $planned "$lane $name"] : {}}]
      if {[llength $plan] != $width} {
        lappend renamed "lane $lane $name has [llength $plan] planned registers for $width bits"
      }
      set index 0
      foreach {pattern lsb msb} $fields {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          set register "g_lane\[$lane\].u_lane.[format $pattern $bit]"
          incr total
          lassign [lindex $plan $index] planned_name planned_x planned_y planned_orient
          incr index
          if {$planned_name ne $register} {
            lappend renamed "$register planned as [expr {$planned_name eq {} ? {nothing} : $planned_name}]"
          }
          if {![dict exists $registers $register]} {
            lappend missing $register
            continue
          }
          set inst [dict get $registers $register]
          lassign [$inst getLocation] x y
          set orient [$inst getOrient]
          dict lappend places "$lane $name" [list $x $y $orient]
          if {[list $x $y $orient] ne [list $planned_x $planned_y $planned_orient] || \
            [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            set plan_text "no plan"
            if {$planned_x ne ""} {
              set plan_text "planned ([microns $planned_x] [microns $planned_y]) $planned_orient"
            }
            lappend off "$register at ([microns $x] [microns $y]) $orient [$inst getPlacementStatus], $plan_text"
          }
          set legal 0
          if {[dict exists $levels $y]} {
            set width_db [[$inst getMaster] getWidth]
            foreach segment [dict get $levels $y] {
              lassign $segment x1 x2 row_orient site_width
              if {$x >= $x1 && $x + $width_db <= $x2 && ($x - $x1) % $site_width == 0 && $orient eq $row_orient} {
                set legal 1
              }
            }
          }
          if {!$legal} {
            lappend illegal "$register at ([microns $x] [microns $y]) $orient"
          }
        }
      }
    }
  }
  report [expr {[llength $renamed] == 0}] "slice locations match the definition" \
    "$total registers in [llength $lane_slice_columns] columns, [expr {$lane_count == 1 ? "one lane" : "$lane_count lanes"}][expr {[llength $renamed] ? "; [llength $renamed] differ, first [lindex $renamed 0]" : ""}]"
  report [expr {[llength $missing] == 0}] "slice registers present" \
    "[expr {$total - [llength $missing]}] of $total[expr {[llength $missing] ? ", missing [join [lrange $missing 0 4] {, }]" : ""}]"
  report [expr {[llength $off] == 0}] "slice registers on their planned sites" \
    "[expr {$total - [llength $missing] - [llength $off]}] of $total fixed where planned[expr {[llength $off] ? "; [llength $off] off, [join [lrange $off 0 4] {; }]" : ""}]"
  report [expr {[llength $illegal] == 0}] "slice registers on legal sites" \
    "[expr {$total - [llength $missing] - [llength $illegal]}] of $total in a row, on its site grid, in its orientation[expr {[llength $illegal] ? "; [llength $illegal] not, [join [lrange $illegal 0 4] {; }]" : ""}]"

  # Find the macro row's keep-out
  set keepout_bottom [$core yMax]
  set keepout_top [$core yMin]
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set keepout_bottom [expr {min($keepout_bottom, [$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin]))}]
    set keepout_top [expr {max($keepout_top, [$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax]))}]
  }

  # Check the pattern of each lane
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set column_xs {}
    set split {}
    set out_of_order {}
    set stacking {}
    set previous ""
    set base ""
    set top ""
    foreach column $lane_slice_columns {
      set name [lindex $column 0]
      if {![dict exists $places "$lane $name"]} {
        lappend split "$name unplaced"
        continue
      }
      set list [dict get $places "$lane $name"]
      set xs [lsort -unique -integer [lmap place $list {lindex $place 0}]]
      if {[llength $xs] != 1} {
        lappend split "$name at [llength $xs] x positions"
      }
      set x [lindex $list 0 0]
      lappend column_xs "$name [microns $x]"
      if {$previous ne "" && $x <= $previous} {
        lappend out_of_order $name
      }
      set previous $x
      set first_y [lindex $list 0 1]
      if {$base eq ""} {
        set base $first_y
      } elseif {$first_y != $base} {
        lappend stacking "$name bit 0 at [microns $first_y]"
      }
      set index 0
      foreach place $list {
        if {[lindex $place 1] != $first_y + $index * $row_height} {
          lappend stacking "$name row $index at [microns [lindex $place 1]]"
          break
        }
        incr index
      }
      set column_top [expr {[lindex $list end 1] + $row_height}]
      set top [expr {$top eq "" ? $column_top : max($top, $column_top)}]
    }
    report [expr {[llength $split] == 0}] "slice columns of lane $lane at one x each" \
      [expr {[llength $split] ? [join $split {; }] : "[llength $column_xs] columns"}]
    report [expr {[llength $out_of_order] == 0 && [llength $split] == 0}] "slice column order of lane $lane, west to east" \
      "[join $column_xs {, }] um[expr {[llength $out_of_order] ? "; out of order: [join $out_of_order {, }]" : ""}][expr {[llength $split] ? "; not at one x: [join $split {; }]" : ""}]"
    report [expr {$base ne "" && [llength $stacking] == 0}] "slice bit order of lane $lane, lsb lowest" \
      [expr {$base eq "" ? "nothing placed" : "bit 0 of each column at y [microns $base] um, one row ([microns $row_height] um) a bit, top at [microns $top] um[expr {[llength $stacking] ? "; [join [lrange $stacking 0 4] {; }]" : ""}]"}]
    if {$base ne ""} {
      if {$lane == 0} {
        report [expr {$base >= $keepout_top}] "slice band of lane 0 north of the macro row" \
          "rows [microns $base] to [microns $top] um, macro row keep-out up to [microns $keepout_top] um"
      } else {
        report [expr {$top <= $keepout_bottom}] "slice band of lane $lane south of the macro row" \
          "rows [microns $base] to [microns $top] um, macro row keep-out from [microns $keepout_bottom] um"
      }
    }
  }

  # Compare lane 1 with lane 0 moved by one pitch
  if {$lane_count < 2} {
    puts "check_floorplan: one lane, so the lane pitch is not checked"
    return
  }
  if {$planned_pitch eq ""} {
    report 0 "slice lane pitch, lane 1 as lane 0 moved south" "no pitch in the locations file"
    return
  }
  set shifts [dict create]
  set compared 0
  set unlike {}
  foreach column $lane_slice_columns {
    set name [lindex $column 0]
    if {![dict exists $places "0 $name"] || ![dict exists $places "1 $name"] || \
      [llength [dict get $places "0 $name"]] != [llength [dict get $places "1 $name"]]} {
      lappend unlike "$name incomplete"
      continue
    }
    foreach north [dict get $places "0 $name"] south [dict get $places "1 $name"] {
      incr compared
      dict incr shifts "[expr {[lindex $south 0] - [lindex $north 0]}] [expr {[lindex $south 1] - [lindex $north 1]}]"
      if {[lindex $south 2] ne [lindex $north 2]} {
        lappend unlike "$name orientation [lindex $south 2] against [lindex $north 2]"
      }
    }
  }
  set shift [lindex [dict keys $shifts] 0]
  set equal [expr {[dict size $shifts] == 1 && [lindex $shift 0] == 0 && [lindex $shift 1] == -$planned_pitch && [llength $unlike] == 0}]
  set shift_text none
  if {$shift ne ""} {
    set shift_text "([microns [lindex $shift 0]] [microns [lindex $shift 1]]) um"
  }
  report $equal "slice lane pitch, lane 1 as lane 0 moved south" \
    "$compared register pairs, [dict size $shifts] distinct offsets, first $shift_text, planned pitch [microns $planned_pitch] um[expr {[llength $unlike] ? "; [join [lrange $unlike 0 4] {; }]" : ""}]"
}

if {[catch {check_design} message]} {
  report 0 "check run" $message
}
puts "check_floorplan: $checked items, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
