include = ["signoff/tas_top_150.toml", "signoff/idle/window_live_150.toml"]

# Each sector counts with power_mw of signoff/idle/tas_sector_live_150.toml, run first on
# the same sector layout. The top cannot take that run's report as the sector's own run,
# since a run of the power check alone reads no GDS, so the figure is given here and must
# be renewed with every sector layout (make power-idle stops while it differs). This one is
# release 1.10's sector.
[power]
macro_mw.tas_sector = 3.8780
