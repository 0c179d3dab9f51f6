include = ["signoff/tas_top_150.limits.toml", "signoff/common/tas_top.toml"]
design = "eco/design_150.json"

# Release 1.4 at core_clk 6.66 ns: a metal-only change of release 1.3's top, with the
# sector of release 1.3.
[vars]
sector_run = "full"
top_build = "build/release_1_4/tas_top"

[[mode]]
name = "func"
sdc = ["constraints/tas_top_func.sdc"]
vars = { CORE_PERIOD = "6.66" }

[[mode]]
name = "shift"
sdc = ["constraints/tas_top_shift.sdc"]
vars = { CORE_PERIOD = "6.66" }

# METAL-ONLY CHANGE
# Release 1.4 starts from the routed database of release 1.3 and may change only metal and
# via layers.
[frozen]
start = "build/tas_top/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edits route 6 nets: the ID's four, the spare mux's tie net and net17070. The router
# moved 27 neighbours of net17070 to clear the spacing of its new route (run r17 lists
# them), which the change may route again and sign-off times as they stand.
[[goal]]
figure = "nets_rerouted"
max = 33
