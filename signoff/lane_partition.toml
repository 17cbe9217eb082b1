include = "signoff/lane_partition.limits.toml"
design = "designs/lane_partition.json"
