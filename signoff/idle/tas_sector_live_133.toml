include = ["signoff/tas_sector.toml", "signoff/idle/window_live_133.toml"]
