# Picture of the ECO region

foreach lef $::env(ECO_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IMAGE_DEF)
set block [ord::get_db_block]

# Mark the cells that the change added
set patterns {eco_* u_combiner.clip_q* u_combiner.write_lane_q* u_combiner.seg_clip_q* u_status.clipped_q* \
  u_status.clear_clipped_q* u_status.count_clipped_q*}
set count 0
foreach pattern $patterns {
  incr count [llength [get_cells -quiet $pattern]]
  select -type Inst -name $pattern -highlight 0
}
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
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
      break
    }
  }
}
set dbu [$block getDefUnits]
set margin [expr {5 * $dbu}]
set area [list [expr {($x_min - $margin) / double($dbu)}] [expr {($y_min - $margin) / double($dbu)}] \
  [expr {($x_max + $margin) / double($dbu)}] [expr {($y_max + $margin) / double($dbu)}]]
save_image -area $area -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(ECO_IMAGE_OUT)
puts "eco_image: wrote $::env(ECO_IMAGE_OUT), area $area um"
