include = "signoff/maggiore.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
