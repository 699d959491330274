# Routed timing by mode

# Load the routed design with its extracted wires at both corners
# Only the mode's own constraints are read, not the flow's copy of func. The
# wires come first, as in sign-off, so that the registers that port budgets
# count from are chosen on them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ROUTED_TIMING_SDC)

# Name the registers that port budgets count from
foreach clock [all_clocks] {
  lassign [at_mean_arrival $clock] - - - reference
  if {$reference ne ""} {
    puts "routed timing: [get_name $clock] ports count from [get_full_name $reference]"
  }
}

# Report setup at the slow corner and hold at the fast one, then both ways
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 1
report_checks -path_delay max -scenes slow -digits 1 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -digits 1
puts [format "routed timing: %s setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast,\
  hold TNS %.1f ps" $::env(ROUTED_TIMING_MODE) [worst_slack -max -scene slow] \
  [total_negative_slack -max -scene slow] [worst_slack -min -scene fast] \
  [total_negative_slack -min -scene fast]]
puts [format "routed timing: %s setup WNS %.1f ps at fast, hold WNS %.1f ps at slow" \
  $::env(ROUTED_TIMING_MODE) [worst_slack -max -scene fast] [worst_slack -min -scene slow]]
