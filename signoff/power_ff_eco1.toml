# Power and static drop on the workload at the FF corner, on the ECO database
include = "signoff/snohomish_brd_eco1.toml"
name = "snohomish_brd_eco1_ff"

[power]
corner = "FF"
