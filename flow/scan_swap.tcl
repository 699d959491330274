# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 921 "Port $::env(SCAN_ENABLE_PORT) is missing or unconnected."
}
set scan_enable [$scan_enable_port getNet]

# Check that every clock gate opens under scan enable
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq "NULL" || [[$test_enable getNet] getName] ne [$scan_enable getName]} {
      utl::error FLW 922 "Clock gate [$inst getName] has SE off $::env(SCAN_ENABLE_PORT)."
    }
    incr gate_count
  }
}
puts "Scan swap: $gate_count clock gates take SE from [$scan_enable getName]"

# Tie the scan inputs low until stitching
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm $tie_pin] connect $tie_net

# Swap each plain flop for the scan flop of the same drive and flavor
# The synchronizers' registers stay plain and out of the chains, so that no
# chain ends on a first stage and each synchronizer stays a bare pair.
set swapped [dict create]
set kept {}
set others [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* $master]} {
      dict incr others $master
    }
    continue
  }
  set name [$inst getName]
  if {[regexp $::env(SYNC_REGISTER_PATTERN) [string map {\\ {}} $name]]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 923 "No scan flop SDFHx${drive}_ASAP7_75t_$flavor for $name."
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  dict incr swapped [$scan_master getName]
}

# Report the swap
set swap_count 0
foreach {master count} $swapped {
  puts "Scan swap: $count x $master"
  incr swap_count $count
}
puts "Scan swap: $swap_count flops swapped, [llength $kept] kept plain"
foreach name $kept {
  puts "Scan swap: kept [string map {\\ {}} $name]"
}
foreach {master count} $others {
  puts "Scan swap: $count x $master left out of the chains"
}
