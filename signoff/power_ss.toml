# Power and static drop on the workload at the SS corner
include = "signoff/snohomish_brd.toml"
name = "snohomish_brd_ss"

[power]
corner = "SS"
