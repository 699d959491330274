# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on the trunk layer
# The platform prices clock wires at 51 ohm/um, and the trunks run on M5 to
# M7, where M5 has 19. The stock value would have the tree builder buffer
# long trunks against a delay that they do not have.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# Find the clock root on its port
set root_port [$block findBTerm $::env(CLOCK_ROOT_PORT)]
if {$root_port eq "NULL" || [$root_port getNet] eq "NULL"} {
  utl::error FLW 951 "Clock port $::env(CLOCK_ROOT_PORT) is missing or unconnected."
}
set root_net [$root_port getNet]
set root_box [[lindex [$root_port getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set core [$block getCoreArea]
puts [format "Clock prep: root %s at x %.3f um, y %.3f um" [$root_port getName] \
  [expr {double($root_x) / $dbu}] [expr {double([$root_box yMax]) / $dbu}]]

# Find the divider gate from the divided clock's source pin
set divider_pins [get_property [get_clocks $::env(DIVIDED_CLOCK)] sources]
if {[llength $divider_pins] != 1} {
  utl::error FLW 952 "Clock $::env(DIVIDED_CLOCK) has [llength $divider_pins] source pins, not one."
}
set divider_gate [$block findInst [get_full_name [get_cells -of_objects $divider_pins]]]
if {[[$divider_gate findITerm CLK] getNet] ne $root_net} {
  utl::error FLW 953 "Divider gate [$divider_gate getName] is not clocked from $::env(CLOCK_ROOT_PORT)."
}

# Collect the gate, its enable logic and the phase register
# The enable is the phase register or the AXI4-Lite reset, through one gate.
# That gate and the phase register go with the divider gate, so that the
# enable path stays short once the gate sits at the root.
set root_cells [list $divider_gate]
set enable_net [[$divider_gate findITerm ENA] getNet]
foreach iterm [$enable_net getITerms] {
  if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm CLK] eq "NULL"} {
    lappend root_cells [$iterm getInst]
  }
}
foreach inst [$block getInsts] {
  if {[regexp $::env(DIVIDER_PHASE_PATTERN) [string map {\\ {}} [$inst getName]]]} {
    lappend root_cells $inst
  }
}
if {[llength $root_cells] != 3} {
  utl::error FLW 954 "Expected the divider gate, its enable gate and the phase register; found\
    [lmap inst $root_cells {$inst getName}]."
}

# Put them in a row just inside the core below the clock pin
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set y [expr {[$core yMax] - 2 * $row_height}]
set width 0
foreach inst $root_cells {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {$root_x - $width / 2}]
foreach inst $root_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
detailed_placement
foreach inst $root_cells {
  lassign [$inst getLocation] x y
  puts [format "Clock prep: %s (%s) at %.3f %.3f um" [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
}

# Take the memory gates off the clock
# Each macro's clock pin hangs on its own gate, and the gate's clock pin
# comes off clk before the tree. The tree is then balanced over the
# registers alone, and the step after it joins each gate where its macro,
# after the gate's own delay, is ahead of the registers that write it. Left
# on, each gate would be balanced like a register gate, and its macro would
# land after its writers by the gate's delay.
set ::memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gates {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq $root_net} {
      utl::error FLW 955 "Memory [$inst getName] is clocked straight from [$root_net getName], not through its gate."
    }
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        lappend gates $gate [[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $gates] != 2} {
    utl::error FLW 956 "Memory [$inst getName] has [expr {[llength $gates] / 2}] gates on its pins, not one."
  }
  lassign $gates gate pin
  if {[[$gate findITerm CLK] getNet] ne $root_net} {
    utl::error FLW 957 "Memory gate [$gate getName] is not clocked from [$root_net getName]."
  }
  lappend ::memory_gates [list [$gate getName] [$inst getName] $pin]
}
foreach entry $::memory_gates {
  [[$block findInst [lindex $entry 0]] findITerm CLK] disconnect
}
puts "Clock prep: [llength $::memory_gates] memory gates taken off [$root_net getName]"
