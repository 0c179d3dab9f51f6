include = ["signoff/tas_top.toml", "signoff/idle/window_live_133.toml"]

# Each sector counts with power_mw of signoff/idle/tas_sector_live_133.toml, given and
# renewed as in tas_top_live_150.toml. This one is release 1.10's sector.
[power]
macro_mw.tas_sector = 3.4393
