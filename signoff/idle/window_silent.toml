# SILENT STRETCH OF THE LINKS RUN
# The links run writes a link timeout of 300 cycles, polls LINK_SILENT until every link
# reads silent, and then waits 1,500 core cycles between the marks silent_from and
# silent_to. The window names those figures, so it follows the period. In the stretch,
# every link is enabled and silent past its timeout, and no hit is offered. No track,
# window, close, readout, photon or register transfer passes, and the configuration stays
# still. The register clock runs on throughout, with its bus idle. A trace of the bench's
# ports and of the sectors' interfaces showed this at both periods on the links run before
# its timeout stimulus was added. The bench runs of commit 6703977 print the window as
# 279,914.3 to 289,899.9 ns at 6.66 ns and 314,294.3 to 325,567.2 ns at 7.52 ns.
[power]
workload = "test=links"
from_ns = "silent_from_ns"
to_ns = "silent_to_ns"
