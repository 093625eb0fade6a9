include = "signoff/fre.limits.toml"
