# Power of an idle period at the FF corner, on the second ECO's database
# The window is the one of signoff/idle_power_eco2.toml.
include = "signoff/snohomish_brd_eco2.toml"
name = "snohomish_brd_eco2_idle_ff"

[power]
workload = "test=idle_gaps"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
corner = "FF"
