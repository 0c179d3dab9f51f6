include = ["signoff/tas_sector_150.toml", "signoff/idle/window_live_150.toml"]
