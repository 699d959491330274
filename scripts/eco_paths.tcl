# Slack of the paths that the release ECOs touch, on the inputs of a sign-off run
#
# Reads the libraries, layout and parasitics that a sign-off run's timing step read at one
# corner (from that step's own script in the run's folder), the project's func.sdc, and gives
# the worst setup and hold slack of these endpoint groups:
#   all         every endpoint
#   loop        the combiner's sums, u_combiner.sum_q (the forward loop of finding E2)
#   new         the registers that the change adds (none in release 1.1)
#   gated_old   the registers that were already on the three gated clocks that gain registers
#   read_data   the register read data, u_registers.rdata_q, which the new word 0x00A joins
#   interpolator  the interpolators' taps, clamp modes and targets, whose inputs release 1.3 changes
# It stops with an error when a file or a group is missing, and prints one line a group:
#   eco_paths: CORNER GROUP ENDPOINTS SETUP_PS HOLD_PS

proc eco_paths_fail {message} {
  puts "eco_paths: FAIL, $message"
  exit 1
}

set run $::env(ECO_PATHS_RUN)
set corner $::env(ECO_PATHS_CORNER)
set script [file join $run timing func $corner sta.tcl]
if {![file readable $script]} {
  eco_paths_fail "no timing script $script"
}
set handle [open $script r]
set text [read $handle]
close $handle
foreach name {libs odb spef} {
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
    eco_paths_fail "no ::so::$name in $script"
  }
  if {$name eq "libs"} {
    regexp {^\[list (.*)\]$} $value -> value
    set paths($name) $value
  } else {
    set paths($name) [lindex $value 0]
  }
}
foreach file [concat $paths(libs) [list $paths(odb) $paths(spef)]] {
  if {![file readable $file]} {
    eco_paths_fail "missing input $file"
  }
}

suppress_message STA 1212
foreach lib $paths(libs) {
  read_liberty $lib
}
read_db $paths(odb)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $paths(spef)] 1]
read_spef $paths(spef)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set block [ord::get_db_block]

# Registers below a clock gate, through the tree's buffers and inverters
proc eco_paths_gated {gate_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    eco_paths_fail "no clock gate $gate_name"
  }
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

set new_patterns {u_combiner.clip_q* u_combiner.write_lane_q* u_combiner.seg_clip_q* u_status.clipped_q*
  u_status.clear_clipped_q* u_status.count_clipped_q*}
proc eco_paths_is_new {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set groups [dict create]
dict set groups loop {}
foreach pin [get_pins -quiet {u_combiner.sum_q*/D}] {
  dict lappend groups loop $pin
}
dict set groups new {}
dict set groups gated_old {}
foreach gate {u_combiner.u_pipe_gate.u_icg u_combiner.u_sum_gate.u_icg u_status.u_count_gate.u_icg} {
  foreach name [eco_paths_gated $gate] {
    set pin [get_pins -quiet "$name/D"]
    if {[llength $pin] != 1} {
      eco_paths_fail "no D pin on $name"
    }
    if {[eco_paths_is_new $name $new_patterns]} {
      dict lappend groups new $pin
    } else {
      dict lappend groups gated_old $pin
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[eco_paths_is_new $name $new_patterns] && [$inst findITerm D] ne "NULL"} {
    set pin [get_pins -quiet "$name/D"]
    if {[lsearch -exact [dict get $groups new] $pin] < 0} {
      dict lappend groups new $pin
    }
  }
}
dict set groups read_data [get_pins -quiet {u_registers.rdata_q*/D}]
dict set groups interpolator [get_pins -quiet {g_lane*.u_lane.u_farrow.taps_*/D g_lane*.u_lane.u_farrow.clamp_q*/D
  g_lane*.u_lane.u_farrow.target_q*/D}]
if {[llength [dict get $groups loop]] == 0 || [llength [dict get $groups gated_old]] == 0 ||
    [llength [dict get $groups read_data]] == 0 || [llength [dict get $groups interpolator]] == 0} {
  eco_paths_fail "an endpoint group is empty"
}

proc eco_paths_worst {objects kind} {
  set worst 1e9
  foreach object $objects {
    set value [get_property $object $kind]
    if {$value ne "" && $value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

puts [format "eco_paths: %s all - %.1f %.1f" $corner [worst_slack -max] [worst_slack -min]]
foreach group {loop new gated_old read_data interpolator} {
  set objects [dict get $groups $group]
  set count [llength $objects]
  if {$count == 0} {
    puts [format "eco_paths: %s %s 0 - -" $corner $group]
    continue
  }
  set setup [eco_paths_worst $objects slack_max]
  set hold [eco_paths_worst $objects slack_min]
  puts [format "eco_paths: %s %s %d %.1f %.1f" $corner $group $count $setup $hold]
}
if {[info exists ::env(ECO_PATHS_REPORT)]} {
  report_checks -path_delay max -through [dict get $groups loop] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(ECO_PATHS_REPORT)
  if {[llength [dict get $groups new]]} {
    report_checks -path_delay max -to [dict get $groups new] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $::env(ECO_PATHS_REPORT)
  }
  report_checks -path_delay max -to [dict get $groups interpolator] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(ECO_PATHS_REPORT)
}
puts "eco_paths: PASS"
