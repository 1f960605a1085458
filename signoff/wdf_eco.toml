include = "signoff/wdf.limits.toml"
design = "build/eco/design.json"
patience = 2
