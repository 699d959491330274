# Picture of the ECO region

foreach lef $::env(ECO_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IMAGE_DEF)
set block [ord::get_db_block]

# Mark the cells that the change added: every instance that release 1.1's final DEF lacks, fill
# and taps aside
set base_names [dict create]
set handle [open $::env(ECO_IMAGE_BASE_DEF) r]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
    dict set base_names [string map {\\ {}} $name] 1
  }
}
close $handle
if {[dict size $base_names] == 0} {
  puts "eco_image: FAIL, no component read from $::env(ECO_IMAGE_BASE_DEF)"
  exit 1
}
set added {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $base_names $name] || [string match {FILLER*} $master] || [string match {DECAP*} $master] \
      || [string match {TAPCELL*} $master]} {
    continue
  }
  lappend added $inst
  select -type Inst -name [string map {[ ? ] ?} $name] -highlight 0
}
set count [llength $added]
puts "eco_image: $count new cells marked"
if {$count == 0} {
  puts "eco_image: FAIL, no new cell found"
  exit 1
}

# Frame the new cells
set x_min 1e12
set y_min 1e12
set x_max 0
set y_max 0
foreach inst $added {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set dbu [$block getDefUnits]
set margin [expr {5 * $dbu}]
set area [list [expr {($x_min - $margin) / double($dbu)}] [expr {($y_min - $margin) / double($dbu)}] \
  [expr {($x_max + $margin) / double($dbu)}] [expr {($y_max + $margin) / double($dbu)}]]
save_image -area $area -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(ECO_IMAGE_OUT)
puts "eco_image: wrote $::env(ECO_IMAGE_OUT), area $area um"
