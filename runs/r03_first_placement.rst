r03: first placement of both levels
===================================

Both levels were synthesized at 7.52 ns, floorplanned, scan-swapped, placed
with timing-driven global placement, stitched by location and legalized, on
the RTL with ``OPEN_WINDOWS`` at 12. The top places the four sectors as hard
macros from an abstract and timing views written from the placed sector.

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - top
   * - synthesized cells
     - 12,130
     - 19,017 (sectors as black boxes)
   * - placed cells
     - 15,370 (2,746 scan flops, 40 clock gates)
     - 29,870 (5,687 scan flops, 171 clock gates)
   * - cell area (um2)
     - 286,407
     - 586,058
   * - utilization
     - 52.0% at the floorplan, 54.7% placed
     - 80.2% of the L
   * - setup WNS / TNS (ns)
     - +0.493 / 0
     - +0.209 / 0
   * - scan chains
     - 4 of 686 or 687 flops
     - 4 core chains of 1,379 or 1,380, one ``ahb_clk`` chain of 168
   * - global-route overflow
     - not routed
     - 28 gcell edges (31 tracks)

The worst sector path is the merge root into the matcher's first compare
(+0.493 ns), then the SRAM reads into their flops (+0.692 ns). The reset
synchronizer's fan-out into the skids has 2.26 ns of recovery slack. The top's worst paths
are a link event register into its counter's incrementer (+0.209 ns), the
reset into ``u_sector3`` (+0.230 ns) and the SRAM reads (+0.651 ns).

Both levels are within 5% of the period at the slow corner, as the first
milestone asks. Not yet run: clock trees, hold at either corner, routing,
IR drop and the sign-off command beyond its early checks. The sector's views
state a clock latency of 0 ns while its clocks are ideal.
