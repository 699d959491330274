# Power and static drop on the workload at the FF corner
include = "signoff/snohomish_brd.toml"
name = "snohomish_brd_ff"

[power]
corner = "FF"
