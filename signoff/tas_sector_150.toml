include = ["signoff/tas_sector_150.limits.toml", "signoff/common/tas_sector.toml"]
design = "designs/tas_sector_150.json"

# The 150 MHz grade: core_clk at 6.66 ns, on the layout that the flow closes at 6.66 ns.
[[mode]]
name = "func"
sdc = ["constraints/tas_sector_func.sdc"]
vars = { CORE_PERIOD = "6.66" }

[[mode]]
name = "shift"
sdc = ["constraints/tas_sector_shift.sdc"]
vars = { CORE_PERIOD = "6.66" }

# Release 1.6's area goal: the sector's die at 65% utilization at the floorplan, 19% under
# release 1.5's 919,153 um2 (Specification, Floorplan).
[[goal]]
figure = "die_area_um2"
max = 745000
