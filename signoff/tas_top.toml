include = ["signoff/tas_top.limits.toml", "signoff/common/tas_top.toml"]
design = "design.json"

# The 133 MHz grade: core_clk at 7.52 ns, on the layout that the flow closes at 6.66 ns.
[vars]
sector_run = "full_133"   # the sector's whole sign-off run of the same grade
top_build = "build/tas_top"

[[mode]]
name = "func"
sdc = ["constraints/tas_top_func.sdc"]
vars = { CORE_PERIOD = "7.52" }

[[mode]]
name = "shift"
sdc = ["constraints/tas_top_shift.sdc"]
vars = { CORE_PERIOD = "7.52" }

# Release 1.6's area goal: the bounding box of the L around the narrower sectors, 9.7% under
# release 1.5's 7,585,057 um2 (Specification, Floorplan).
[[goal]]
figure = "die_area_um2"
max = 6850000
