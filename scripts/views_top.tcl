# Top-level timing of the block's models

# Load one corner
foreach lib $::env(VIEWS_TOP_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEWS_TOP_MODEL)
read_verilog $::env(VIEWS_TOP_NETLIST)
link_design views_top
read_sdc $::env(VIEWS_TOP_SDC)

# Report the worst paths
set corner $::env(VIEWS_TOP_CORNER)
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set checked [llength [get_pins -hierarchical r_*/D]]
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$checked == 0 || $setup eq "" || $hold eq "" || $setup >= 1e29 || $hold >= 1e29} {
  puts "views_top: FAIL, $corner: no timed path"
  exit 1
}
puts [format "views_top: %s setup WNS %.1f ps, hold WNS %.1f ps over %d top registers" \
  $corner $setup $hold $checked]
if {$setup < 0 || $hold < 0} {
  puts "views_top: FAIL, $corner"
} else {
  puts "views_top: PASS, $corner"
}
