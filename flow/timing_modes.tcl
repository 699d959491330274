# Functional and shift modes for repair

# Read both modes' constraints on the built tree
# The first named mode takes over the default one and drops what it held,
# so func is read again into it. Shift mode gets the two corners of its
# own, so that repair answers both modes at once.
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(ROUTE_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
