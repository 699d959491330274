# Pin edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# List ports by pattern, each bus by ascending bit
set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
set placed_ports {}
proc ports_by_bit {patterns} {
  upvar 1 port_names port_names placed_ports placed_ports
  set result {}
  foreach pattern $patterns {
    set matches {}
    foreach name $port_names {
      if {[string match $pattern $name] && $name ni $placed_ports} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matches [list $bit $name]
      }
    }
    foreach match [lsort -integer -index 0 $matches] {
      lappend result [lindex $match 1]
      lappend placed_ports [lindex $match 1]
    }
  }
  return $result
}

# Find codeword memory 1 on the east edge
set cw1 ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "g_cw_mem\[1\].u_cw_mem.u_ram"} {
    set cw1 $inst
  }
}
if {$cw1 eq ""} {
  utl::error FLW 911 "Codeword memory 1 not found."
}
set cw1_box [$cw1 getBBox]
set halo $::env(MACRO_HALO_UM)
set cw1_ly [expr {double([$cw1_box yMin]) / $dbu - $halo}]
set cw1_uy [expr {double([$cw1_box yMax]) / $dbu + $halo}]

# Put samples and descriptors west
set samples [ports_by_bit {s_axis_smp_tdata* s_axis_smp_tuser* s_axis_smp_tlast s_axis_smp_tvalid s_axis_smp_tready}]
set descriptors [ports_by_bit {s_axis_dsc_tdata* s_axis_dsc_tvalid s_axis_dsc_tready}]
set_io_pin_constraint -pin_names $samples -region left:* -group -order
set_io_pin_constraint -pin_names $descriptors -region left:* -group -order

# Put codewords east, below and above codeword memory 1
set cw_data [ports_by_bit {m_axis_cw_tdata*}]
set cw_split [expr {[llength $cw_data] / 2}]
set cw_low [lrange $cw_data 0 [expr {$cw_split - 1}]]
set cw_high [concat [lrange $cw_data $cw_split end] \
  [ports_by_bit {m_axis_cw_tuser* m_axis_cw_tlast m_axis_cw_tvalid m_axis_cw_tready}]]
set_io_pin_constraint -pin_names $cw_low -region [format "right:0-%.3f" $cw1_ly] -group -order
set_io_pin_constraint -pin_names $cw_high -region [format "right:%.3f-%.3f" $cw1_uy $die_height] -group -order

# Put clock, resets and configuration north
set clock [ports_by_bit {clk}]
set_io_pin_constraint -pin_names $clock -region [format "top:%.3f-%.3f" \
  [expr {$die_width / 2 - 5}] [expr {$die_width / 2 + 5}]]
set config [ports_by_bit {rst_n s_axil_aresetn axil_phase s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set_io_pin_constraint -pin_names $config -region top:* -group -order

# Put scan south, each chain's ends side by side
set scan [ports_by_bit {scan_en}]
foreach scan_input [ports_by_bit {scan_in*}] {
  lappend scan $scan_input [string map {scan_in scan_out} $scan_input]
  lappend placed_ports [string map {scan_in scan_out} $scan_input]
}
set_io_pin_constraint -pin_names $scan -region bottom:* -group -order

# Refuse ports without an edge
set unplanned {}
foreach name $port_names {
  if {$name ni $placed_ports} {
    lappend unplanned $name
  }
}
if {[llength $unplanned] > 0} {
  utl::error FLW 912 "Ports without a planned edge: $unplanned"
}
puts [format "Pins: %d west, %d east, %d north, %d south" \
  [expr {[llength $samples] + [llength $descriptors]}] \
  [expr {[llength $cw_low] + [llength $cw_high]}] \
  [expr {[llength $clock] + [llength $config]}] [llength $scan]]
