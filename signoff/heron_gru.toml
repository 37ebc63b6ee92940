include = "signoff/heron_gru.limits.toml"
design = "design.json"
