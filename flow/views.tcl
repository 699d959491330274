# Hand-off views

# Load the routed design at one corner
# Each corner is written in a session of its own, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold misses at the top level.
read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# Write the timing model
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name snohomish_brd_$corner $::env(VIEWS_DIR)/snohomish_brd_$corner.lib
puts "views: wrote snohomish_brd_$corner.lib"

# Write the abstract once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/snohomish_brd.lef
  puts "views: wrote snohomish_brd.lef"
}
