include = ["signoff/tas_sector.toml", "signoff/idle/window_silent.toml"]
