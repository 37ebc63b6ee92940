include = "signoff/heron_gru.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x256"
