# Clock tree report of the routed design

# Stop at a fault, a missing setting or a missing file
proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Read the corner and the limits
# One corner is loaded at a time: with several in one session, a divided
# clock takes the slow corner's latency up to its divider at the others.
set corner [setting CLOCK_REPORT_CORNER]
set insertion_limits [setting CLOCK_REPORT_INSERTION_PS]
set skew_limit [setting CLOCK_REPORT_SKEW_PS]
set memory_slew_limit [setting CLOCK_REPORT_MEMORY_SLEW_PS]
if {[llength $insertion_limits] % 2 != 0} {
  fail "CLOCK_REPORT_INSERTION_PS is not a list of clock and limit pairs"
}

# Load the corner, the layout and its parasitics
foreach lib [setting CLOCK_REPORT_LIBS] {
  read_liberty [need_file $lib]
}
foreach lef [setting CLOCK_REPORT_LEFS] {
  read_lef [need_file $lef]
}
read_def [need_file [setting CLOCK_REPORT_DEF]]
set spef [need_file [setting CLOCK_REPORT_SPEF]]
tee -variable load_text [list read_spef $spef]
set ::clock_tree_built 1
tee -append -variable load_text [list read_sdc [need_file [setting CLOCK_REPORT_SDC]]]
puts "clock_report: corner $corner, parasitics from [file tail $spef]"

# Hold the parasitics to the layout
# A SPEF that does not match the layout only raises warnings, some of them
# while the constraints are read, and the figures then rest on nets that it
# lacks or describes in part. Any warning from the two reads fails the
# report, and so does a clock net whose driver is not fully annotated.
set failures {}
set warnings [regexp -all -inline -line {^\[WARNING [^\]]+\]} $load_text]
if {[llength $warnings] > 0} {
  lappend failures [format "warnings reading %s and the constraints at %s: %d (%s)" [file tail $spef] \
    $corner [llength $warnings] [join [lsort -unique [lmap warning $warnings {string range $warning 9 end-1}]] ", "]]
}

# Read the drivers left without parasitics
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts [dict create]
set drivers [dict create unannotated {} partial {}]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend drivers $section $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed parasitic annotation line: $line"
  }
}

# Keep those on the clock network
set clock_nets {}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
    fail "parasitic annotation report lacks or miscounts its $section drivers"
  }
  foreach name [dict get $drivers $section] {
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] != 1} {
      fail "cannot find driver $name of the parasitic annotation report"
    }
    if {[llength [get_property $driver clocks]] > 0} {
      lappend clock_nets [string map {\\ {}} [get_full_name [get_nets -of_objects $driver]]]
    }
  }
}
puts "clock_report: $corner [dict get $counts unannotated] drivers without parasitics and\
  [dict get $counts partial] with some pins missing, [llength $clock_nets] of them on clock nets"
if {[llength $clock_nets] > 0} {
  lappend failures [format "clock nets with missing parasitics at %s: %d (%s)" $corner [llength $clock_nets] \
    [join [lrange $clock_nets 0 4] ", "]]
}

# Find the sinks: register clock pins and the memories' clock pins
# Clock gates pass the clock on, so they are no sinks. Some timers count
# the memories among the registers; they are taken apart here.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memory_cells [lmap name $memories {get_full_name [get_cells $name]}]
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] in $memory_cells} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[llength [get_property $output clocks]] > 0} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sink_pins $pin
  }
}
set register_count [llength $sink_pins]
set memory_pins [dict create]
foreach name $memories {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} {
      lappend sink_pins $pin
      dict set memory_pins $name [get_full_name $pin]
    }
  }
  if {![dict exists $memory_pins $name]} {
    fail "memory $name has no clocked pin"
  }
}
puts "clock_report: $register_count register clock pins, [dict size $memory_pins] memory clock pins"

# Read each sink's rising-edge arrival
# A sink belongs to the clock whose rising edge it takes. The late arrival,
# derate included, is its insertion delay.
set arrivals [dict create]
set owners [dict create]
puts "clock_report: reading arrivals at [llength $sink_pins] sinks"
foreach pin $sink_pins {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      dict set found $clock $late
    } elseif {[regexp {^\((\S+) \^\) r } $line]} {
      fail "unparsed arrival at $name: $line"
    }
  }
  if {[dict size $found] == 0} {
    fail "no rising clock arrives at $name"
  }

  # Behind the divider both clocks arrive; the divided one clocks the sink
  set clock [lindex [dict keys $found] 0]
  foreach candidate [dict keys $found] {
    if {[get_property [get_clocks $candidate] is_generated]} {
      set clock $candidate
    }
  }
  if {![dict exists $insertion_limits $clock]} {
    fail "$name takes $clock, which has no insertion limit"
  }
  dict set owners $name $clock
  dict set arrivals $name [dict get $found $clock]
}

# Take the mean, least and most of a list
proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

# Report insertion delay and skew by clock
# Registers alone are shown beside each figure, to tell the tree from the
# memories' joins.
set all_values {}
foreach {clock limit} $insertion_limits {
  set values {}
  set register_values {}
  set memory_values {}
  dict for {name late} $arrivals {
    if {[dict get $owners $name] ne $clock} {
      continue
    }
    lappend values $late
    if {$name in [dict values $memory_pins]} {
      lappend memory_values $late
    } else {
      lappend register_values $late
    }
  }
  if {[llength $values] == 0} {
    fail "clock $clock reaches no sink"
  }
  lassign [stats $values] mean low high
  lassign [stats $register_values] register_mean register_low register_high
  set skew [expr {$high - $low}]
  lappend all_values {*}$values
  puts [format "clock_report: %-8s %-8s %5d sinks  insertion mean %6.1f max %6.1f ps (limit %s)\
    skew %5.1f ps (limit %s)" $corner $clock [llength $values] $mean $high $limit $skew $skew_limit]
  puts [format "clock_report: %-8s %-8s %5d registers %6.1f to %6.1f ps, mean %6.1f" \
    $corner $clock [llength $register_values] $register_low $register_high $register_mean]
  if {[llength $memory_values] > 0} {
    lassign [stats $memory_values] memory_mean memory_low memory_high
    puts [format "clock_report: %-8s %-8s %5d memories  %6.1f to %6.1f ps" \
      $corner $clock [llength $memory_values] $memory_low $memory_high]
  }
  if {$high > $limit} {
    lappend failures [format "%s insertion %.1f ps over %s at %s" $clock $high $limit $corner]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %s at %s" $clock $skew $skew_limit $corner]
  }
}
lassign [stats $all_values] mean low high
set skew [expr {$high - $low}]
puts [format "clock_report: %-8s all      %5d sinks  %6.1f to %6.1f ps, skew %5.1f ps (limit %s)" \
  $corner [llength $all_values] $low $high $skew $skew_limit]
if {$skew > $skew_limit} {
  lappend failures [format "skew across the clocks %.1f ps over %s at %s" $skew $skew_limit $corner]
}

# Keep every clock gate one level below the clock port
# The walk goes down the tree from the port through buffers and inverters.
# A cell that passes the clock on but has more inputs is a gate, and no gate
# may lie below another.
set root_port [lindex [get_property [get_clocks [lindex $insertion_limits 0]] sources] 0]
set pending [list [[$block findBTerm [get_full_name $root_port]] getNet] 0 ""]
set gate_count 0
set nested_count 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net depth above]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs $pin
      }
    }
    if {[llength $outputs] != 1} {
      continue
    }
    set output [lindex $outputs 0]
    if {$inputs == 1} {
      lappend pending [$output getNet] $depth $above
      continue
    }
    set output_name "[$inst getName]/[[$output getMTerm] getName]"
    if {[llength [get_property [get_pins $output_name] clocks]] == 0} {
      continue
    }
    set gate_name [string map {\\ {}} [$inst getName]]
    incr gate_count
    if {$depth > 0} {
      incr nested_count
      lappend failures "clock gate $gate_name lies below clock gate $above at $corner"
    }
    lappend pending [$output getNet] [expr {$depth + 1}] $gate_name
  }
}
if {$nested_count == 0} {
  puts "clock_report: $corner $gate_count clock gates, each one level below the clock port"
} else {
  puts "clock_report: $corner $gate_count clock gates"
}
if {$gate_count == 0} {
  fail "no clock gate found below the clock port"
}

# Hold each memory to the registers that write it
# The search goes back from the memory's inputs through logic to the
# registers that launch them. No memory may be clocked later than any of them.
proc writers_of {inst} {
  set found [dict create]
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
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set source [$iterm getInst]
      if {[[$source getMaster] isBlock]} {
        continue
      }
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict set found "[$source getName]/CLK" 1
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

foreach name $memories {
  set memory_pin [dict get $memory_pins $name]
  set writers {}
  foreach writer [writers_of [$block findInst $name]] {
    set pin [get_full_name [get_pins $writer]]
    if {[dict exists $owners $pin]} {
      lappend writers $pin
    }
  }
  if {[llength $writers] == 0} {
    fail "memory $name has no writing register among the sinks"
  }
  set memory_late [dict get $arrivals $memory_pin]
  set first [tcl::mathfunc::min {*}[lmap pin $writers {dict get $arrivals $pin}]]
  puts [format "clock_report: %-8s %-32s clocked at %6.1f ps, first of %d writers at %6.1f ps" \
    $corner [string map {\\ {}} $name] $memory_late [llength $writers] $first]
  if {$memory_late > $first} {
    lappend failures [format "%s clocked %.1f ps after a writer at %s" $name \
      [expr {$memory_late - $first}] $corner]
  }
}

# Read a memory model's transition limit in ps
# The memory models set one default limit for every pin, in their own time
# unit, which the timer does not report as a property.
proc memory_transition_limit {master} {
  foreach lib [setting CLOCK_REPORT_LIBS] {
    if {[file tail $lib] ne "$master.lib"} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit] ||
        ![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit] ||
        [regexp -all {\smax_transition\s*:} $text] > 0} {
      fail "cannot read one transition limit and its time unit from [file tail $lib]"
    }
    return [expr {$unit eq "ns" ? 1000.0 * $limit : $limit}]
  }
  fail "no model of memory $master among the libraries"
}

# Hold each memory's clock pin to its own gate and its slew limits
# The pin must hang straight on a clock gate that drives nothing else, and
# the edge there must meet the aim and the macro's own transition limit.
foreach name $memories {
  set memory_pin [dict get $memory_pins $name]
  set iterm [[$block findInst $name] findITerm [get_property [get_pins $memory_pin] lib_pin_name]]
  set net [$iterm getNet]
  set drivers {}
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [$pin getInst]
    } elseif {[$pin isInputSignal]} {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || ![string match ICG* [[[lindex $drivers 0] getMaster] getName]]} {
    lappend failures [format "%s is not clocked straight from a clock gate at %s" $name $corner]
    continue
  }
  set gate [lindex $drivers 0]
  if {$loads != 1} {
    lappend failures [format "gate %s of %s drives %d pins at %s" [$gate getName] $name $loads $corner]
  }
  set slew [get_property [get_pins $memory_pin] slew_max]
  set lib_limit [memory_transition_limit [[[$block findInst $name] getMaster] getName]]
  puts [format "clock_report: %-8s %-32s through %-34s slew %5.1f ps (limits %s and %.0f)" \
    $corner [string map {\\ {}} $name] "[string map {\\ {}} [$gate getName]] ([[$gate getMaster] getName])" \
    $slew $memory_slew_limit $lib_limit]
  if {$slew > $memory_slew_limit || $slew > $lib_limit} {
    lappend failures [format "%s clock slew %.1f ps over its limits at %s" $name $slew $corner]
  }
}

# Pass or fail
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock_report: FAIL $failure"
  }
  exit 1
}
puts "clock_report: PASS"
