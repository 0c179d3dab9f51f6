include = ["signoff/tas_top_150.limits.toml", "signoff/common/tas_top.toml"]
design = "designs/tas_top_150.json"

# The 150 MHz grade: core_clk at 6.66 ns, on the layout that the flow closes at 6.66 ns.
[vars]
sector_run = "full"   # the sector's whole sign-off run of the same grade
top_build = "build/tas_top"

[[mode]]
name = "func"
sdc = ["constraints/tas_top_func.sdc"]
vars = { CORE_PERIOD = "6.66" }

[[mode]]
name = "shift"
sdc = ["constraints/tas_top_shift.sdc"]
vars = { CORE_PERIOD = "6.66" }

# Release 1.5's power goal: chip power on the workload at 6.66 ns, 8% below release 1.4's
# 87.35 mW.
[[goal]]
figure = "power_mw"
max = 80.4

# Release 1.6's area goal: the bounding box of the L around the narrower sectors, 9.7% under
# release 1.5's 7,585,057 um2 (Specification, Floorplan).
[[goal]]
figure = "die_area_um2"
max = 6850000
