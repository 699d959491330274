# Power and static drop on the workload at the SS corner, on the second ECO's database
include = "signoff/snohomish_brd_eco2.toml"
name = "snohomish_brd_eco2_ss"

[power]
corner = "SS"
