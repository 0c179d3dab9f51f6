include = ["signoff/tas_sector_150.toml", "signoff/idle/idle_window_150.toml"]
