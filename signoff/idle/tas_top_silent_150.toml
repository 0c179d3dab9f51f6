include = ["signoff/tas_top_150.toml", "signoff/idle/window_silent.toml"]

# Each sector counts with power_mw of signoff/idle/tas_sector_silent_150.toml, given and
# renewed as in tas_top_live_150.toml. This one is release 1.10's sector.
[power]
macro_mw.tas_sector = 3.2129
