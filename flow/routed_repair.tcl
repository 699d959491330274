# Timing repair on the routed wires

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Read the constraints again on them
# Port budgets count from the register nearest the mean arrival, which the
# routed wires move. Sign-off chooses it on its own extraction, so the
# repair does too. Shift mode's scenes come after the first extraction and
# take the second.
source $::env(TIMING_MODES_TCL)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach clock [all_clocks] {
  lassign [at_mean_arrival $clock] - - - reference
  if {$reference ne ""} {
    puts "Routed repair: [get_name $clock] ports count from [get_full_name $reference]"
  }
}
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "Routed repair: %s setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Repair, route again and extract again
# The stage reads no cell limits of its own, so the flow's list is set here.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN) -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "Routed repair: %s setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
