# QUIET STRETCH OF THE WORKLOAD AT 7.52 NS
# The same stretch as at 6.66 ns, with the times of a bench run of the workload at core_clk
# 7.52 ns. The register clock stays at 20 ns, so the stretch is shorter in core cycles. The
# last track is at 26,850 ns, the last hit at 32,393 ns and the last photon beat at
# 32,618 ns, and the register write that disables every link starts at 33,714 ns. Between
# these, all links are enabled and live, nothing moves on the hit, track or photon ports,
# and only two register reads pass (from 33,394 and 33,554 ns). The window keeps at least
# four core cycles from the last beat and from the write, on 10 ns marks: 1,030 ns, or 137
# cycles.
[power]
from_ns = 32650
to_ns = 33680
