include = "signoff/mac_array.limits.toml"
design = "designs/mac_array.json"
