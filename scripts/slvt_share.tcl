# SLVT share of the standard cells

# Read the limit
set slvt_limit_pct 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} {
    set slvt_limit_pct $::env(SLVT_LIMIT_PCT)
}

# Find the loaded design
set slvt_block ""
if {[info commands ord::get_db] ne "" && [[ord::get_db] getChip] ne "NULL"} {
    set slvt_block [[[ord::get_db] getChip] getBlock]
}
if {$slvt_block eq "" || $slvt_block eq "NULL"} {
    puts "slvt_share: no design is loaded"
    exit 1
}

# Count the standard cells
# Fill, decap and tap cells carry no logic and come in one Vt only, so they are left out of the
# count; so are macros and pads.
set slvt_cells 0
set slvt_standard_cells 0
foreach inst [$slvt_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    incr slvt_standard_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
if {$slvt_standard_cells == 0} {
    puts "slvt_share: no standard cells in [$slvt_block getName]"
    exit 1
}

# Compare with the limit
set slvt_share_pct [expr {100.0 * $slvt_cells / $slvt_standard_cells}]
puts [format "slvt_share: %d of %d standard cells are SLVT, %.2f%% (limit %.2f%%)" \
    $slvt_cells $slvt_standard_cells $slvt_share_pct $slvt_limit_pct]
if {$slvt_share_pct > $slvt_limit_pct} {
    puts "slvt_share: over the limit"
    exit 1
}
puts "slvt_share: within the limit"
