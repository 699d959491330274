# Global route timing

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Write the figures for the route gate
set judge [open $::env(GLOBAL_ROUTE_JUDGE) w]
puts $judge [format "setup_wns_ps %.1f" [worst_slack -max -scene slow]]
puts $judge [format "setup_tns_ps %.1f" [total_negative_slack -max -scene slow]]
puts $judge [format "hold_wns_ps %.1f" [worst_slack -min -scene fast]]
close $judge
