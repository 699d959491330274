# Power of an idle period at the SS corner
# The window is the one of signoff/idle_power.toml.
include = "signoff/snohomish_brd.toml"
name = "snohomish_brd_idle_ss"

[power]
workload = "test=idle_gaps"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
corner = "SS"
