include = "signoff/maggiore.limits.toml"
design = "design.json"
