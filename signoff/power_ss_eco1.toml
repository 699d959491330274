# Power and static drop on the workload at the SS corner, on the ECO database
include = "signoff/snohomish_brd_eco1.toml"
name = "snohomish_brd_eco1_ss"

[power]
corner = "SS"
