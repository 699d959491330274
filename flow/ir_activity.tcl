# Supply drop estimate

# Annotate the workload
# Synthesis keeps the registers' RTL names, so each register's output takes
# its bit's toggle rate and high time from the workload, and each clock
# gate's output that of its gated clock. The logic between them is
# propagated from these.
if {![env_var_exists_and_non_empty IR_ACTIVITY_FILE] || ![file readable $::env(IR_ACTIVITY_FILE)]} {
  error "ir_estimate: no readable workload activity file (IR_ACTIVITY_FILE)"
}
source $::env(IR_ACTIVITY_FILE)
set unit_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
set annotated_registers 0
set annotated_gates 0
set unmatched {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock] || [regexp {^ICG} $master]} {
      set clocked 1
    }
  }
  if {!$clocked} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $cell]]
  set gate [regexp {^ICG} $master]
  set key [expr {$gate ? "$name.GCLK" : [regsub {\$_.*$} $name {}]}]
  if {![dict exists $workload_activity $key]} {
    lappend unmatched $name
    continue
  }
  lassign [dict get $workload_activity $key] per_ps duty
  set density [expr {$per_ps * $unit_ps}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_duty [expr {[string match *N [get_property $pin lib_pin_name]] ? 1.0 - $duty : $duty}]
    set_power_activity -pins $pin -density $density -duty $pin_duty
  }
  incr [expr {$gate ? "annotated_gates" : "annotated_registers"}]
}
foreach port [all_inputs -no_clocks] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $workload_activity $name]} {
    lassign [dict get $workload_activity $name] per_ps duty
    set_power_activity -input_ports $port -density [expr {$per_ps * $unit_ps}] -duty $duty
  }
}
puts "ir_estimate: workload activity on $annotated_registers registers and $annotated_gates clock gates,\
  [llength $unmatched] unmatched[expr {[llength $unmatched] ? ", first [lindex $unmatched 0]" : ""}]"
set ir_activity "workload, [format %.1f [expr {$workload_duration_ps / 1e3}]] ns"

# Bound the logic's activity
# Propagation counts every sensitized input transition as an output one, so
# through the multipliers and adders it reached tens of transitions a cycle
# on nets whose registers toggle less than once a cycle. Without glitches a
# data net settles at most once a cycle of the fastest clock, so a logic
# output above that is set to it, with its propagated duty. Clock nets and
# the outputs of registers and clock gates keep their activity.
set fastest_period {}
foreach clock [all_clocks] {
  lappend fastest_period [get_property $clock period]
}
set fastest_period [lindex [lsort -real $fastest_period] 0]
set bound_per_second [expr {1.0 / ($fastest_period * [sta::time_ui_sta 1.0])}]
set over {}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [regexp {^ICG} [get_property $cell ref_name]]} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    lassign [get_property $pin activity] density duty
    if {$density > $bound_per_second} {
      lappend over $pin $duty
    }
  }
}
foreach {pin duty} $over {
  set_power_activity -pins $pin -density [expr {1.0 / $fastest_period}] -duty $duty
}
puts "ir_estimate: [expr {[llength $over] / 2}] logic outputs bound to one transition a cycle of\
  [format %.0f $fastest_period] ps"

# Report the power that the grid carries
set ir_corner $::env(IR_CORNER)
report_power -scene $ir_corner
puts "ir_estimate: power at $ir_corner with $ir_activity activity"

# Add the fixed macro power
# The drop limit holds with a fixed power on each memory on top of its
# Liberty power, as the specification's limits give it.
set macro_power_file $::env(PROJECT_DIR)/signoff/snohomish_brd.limits.toml
if {[env_var_exists_and_non_empty IR_MACRO_POWER_FILE]} {
  set macro_power_file $::env(IR_MACRO_POWER_FILE)
}
set macro_mw [dict create]
set section {}
set limits [open $macro_power_file]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*\[(.*)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
    dict set macro_mw $master $milliwatts
  }
}
close $limits
if {![dict size $macro_mw]} {
  error "ir_estimate: no fixed macro power in $macro_power_file"
}
set ir_scene {}
foreach scene [sta::scenes] {
  if {[$scene name] eq $ir_corner} {
    set ir_scene $scene
  }
}
if {$ir_scene eq {}} {
  error "ir_estimate: no corner named $ir_corner"
}
set added_mw 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $macro_mw $master]} {
    continue
  }
  set liberty_watts [lindex [sta::instance_power $cell $ir_scene] 3]
  set_pdnsim_inst_power -inst [get_full_name $cell] -corner $ir_corner \
    -power [expr {$liberty_watts + [dict get $macro_mw $master] * 1e-3}]
  set added_mw [expr {$added_mw + [dict get $macro_mw $master]}]
}
puts "ir_estimate: [format %.1f $added_mw] mW of fixed macro power added"

# Solve each supply net
# Every M9 strap is a supply pin of the block, so every M9 node is a source.
# The default bump model gave the same figures on this layout, but FULL is
# named so that no bump setting can apply.
foreach {net voltage} $::env(IR_NETS_VOLTAGES) {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner $ir_corner -source_type FULL \
    -error_file $::env(REPORTS_DIR)/ir_$net.rpt -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
