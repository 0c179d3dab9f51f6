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
