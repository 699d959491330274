# Power and static drop on the workload at the FF corner, on the second ECO's database
include = "signoff/snohomish_brd_eco2.toml"
name = "snohomish_brd_eco2_ff"

[power]
corner = "FF"
