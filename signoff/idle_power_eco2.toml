# Power of an idle period on the second ECO's database: clocks running, no traffic
# The idle_gaps run prints the start and end of a gap after every codeword has left.
include = "signoff/snohomish_brd_eco2.toml"
name = "snohomish_brd_eco2_idle"

[power]
workload = "test=idle_gaps"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

# Release 1.1 targets for an idle period at TT, which hold for release 1.3
[[goal]]
figure = "power_mw"
max = 28

[[goal]]
figure = "macro_liberty_idle_power_mw"
value = "macro_power_mw - 24.0"
max = 1.5
