# QUIET STRETCH OF THE WORKLOAD AT 6.66 NS
# The workload run at core_clk 6.66 ns has its last track at 23,820 ns, its last hit at
# 28,728 ns and its last photon beat at 28,928 ns, and disables every link by a register
# write from 29,934 ns. Between these, all links are enabled and live, nothing moves on the
# hit, track or photon ports, and only two register reads pass. The window keeps at least
# four core cycles from the last beat and from the write, on 10 ns marks: 940 ns, or 141
# cycles. A run at another period moves every one of these times.
[power]
from_ns = 28960
to_ns = 29900
