include = ["signoff/tas_sector_150.toml", "signoff/idle/window_silent.toml"]
