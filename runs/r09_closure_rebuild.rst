r09: closure rebuild after the first full pass
==============================================

Both levels were rebuilt from synthesis with the changes of design review R19
to R25 (document "Design review"): the register port's first transfer after
``ahb_resetn`` (the one RTL change after the freeze), the notch at a third of
each side, the sector's SRAM clock trim, the top's size, spare cells in both
levels, metal and active fill with density at sign-off, and the hand-off views
of the top. The layouts below are those that ``make signoff`` built from a
clean checkout of commit ``f7eb5cf`` (run r10 rebuilt the same layouts from
commit ``5a06414`` and made the release runs on them).

The first rebuild brought the following misses, each mended where it arose.

* The register port's first fix cleared its transfer flag from the reset pin
  and held ``ahb_readyout`` low while the synchronized reset was still low.
  Synthesis merged the test-mode reset select into that logic, and case
  analysis no longer broke a path from ``ahb_resetn`` to ``ahb_readyout`` and
  ``ahb_rdata``, which missed the 20 ns budget by 1.25 ns at global route. The
  release now comes from a flop one cycle after the synchronized reset, so no
  output depends on the reset pin through logic.
* Sign-off's electrical check asks for a buffer at every port that switches.
  Leaving out the buffers of the 1,032 ports wired straight to a sector pin
  failed it, so those buffers are back.
* The sector's slew failed at sign-off (1.13 ns at a hold buffer behind the
  ``scan_in[2]`` port buffer, 13 pins in all). Hold repair at global route
  placed its buffers by the flops and left the small port buffers driving the
  long wires. The design rules are now repaired again after hold repair, and
  the sector's slew margin is 20% as the top's.
* With the spares in place, the SRAM clock trim found no size that kept the
  slew limit and reached the lead. It now puts a buffer ahead of the SRAM
  clock buffer where resizing alone misses by more than 15 ps.
* Two top SRAM clock buffers hung on one leaf of the tree and took it to nine
  loads, over the library's fanout limit of 8. The hang now counts the loads
  that earlier SRAMs took.
* The top's slew failed at sign-off on nine pins (0.82 ns at most, an SRAM
  output behind a ``sg13g2_buf_2``, and the ``scan_en`` tree). The ECO stage now
  repairs slew, setup and hold on an extraction with the kit's via resistance,
  in place of two edits named after an earlier layout.
* With the fill in the parasitics (``make fill-timing``, fill grounded), the
  top missed setup by 0.278 ns on a chain of ``sg13g2_buf_1`` stages from the
  track buffer to the broadcast of sector 3. The ECO repairs setup to a margin
  of 0.45 ns, which covers the fill's 0.31 ns and sign-off's slow-corner
  capacitance. The timing with fill then passes at +0.117 ns.
* The sector could not carry TopMetal2 fill, since the top's straps crossed
  the four sectors at four offsets, and its TopMetal2 density was 0% against
  25%. The top's strap pitch went from 75.6 to 76.0 um, half of which goes 19
  times into the sector pitch within 0.02 um, so the straps cross every sector
  at one offset, and the sector's fill keeps clear of them.

Sign-off of the clean rebuild::

    SIGNOFF PASS tas_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (first full pass)
     - r09
   * - notch
     - 923.04 x 907.20 um
     - 876.96 x 963.90 um
   * - top cells, placed and routed
     - 29,870 and 33,316
     - 30,387 and 31,817 (592 spare cells and ties among them)
   * - sector cells, placed and routed
     - 15,370 and 16,232
     - 15,674 and 16,517 (304 spare cells and ties among them)
   * - setup WNS, sector and top sign-off
     - +0.667 and +0.437 ns
     - +0.851 and +0.436 ns
   * - hold WNS, sector and top sign-off
     - +0.063 and +0.021 ns
     - +0.064 and +0.033 ns
   * - flat timing, func setup and hold
     - +0.438 and +0.021 ns
     - +0.451 and +0.033 ns
   * - setup and hold with the fill grounded (``make fill-timing``)
     - not measured
     - +0.067 and +0.053 ns
   * - sector SRAM lead, slow (flat clock report)
     - 0.559 ns
     - 0.500 ns
   * - flat skew, slow
     - 0.780 ns
     - 0.776 ns
   * - insertion delay, slow
     - 2.775 ns
     - 2.581 ns
   * - worst SRAM read path in the sector, setup slow and fast
     - +1.23 and +5.15 ns
     - +1.12 and +5.10 ns
   * - hold buffers, sector and top
     - 2.10% and 0.79%
     - 1.92% and 0.89%
   * - static IR drop, sector, top and together
     - 0.053%, 0.090%, 0.143%
     - 0.069%, 0.086%, 0.156%
   * - density at sign-off
     - not checked
     - sector passes; top passes all but the local windows at the notch
   * - power on the bench's workload
     - 77.25 mW
     - 77.41 mW

The flat skew fell by 4 ps only: with the sector's SRAM pins at the planned
lead, the earliest pin is a top SRAM (1.805 ns) and the latest a sector
register (2.581 ns), and a trial of the same trim on the top's SRAMs found the
earliest of them already within 15 ps of its target (document "Clock trees").

The top's density deck flags six local rules (AFil.g2, M1Fil.h to M5Fil.h) on
the 800 um windows that reach into the notch. The deck counts each such window
at its whole area, while its own report of the same window, over the part
inside the L, gives 29 to 44% against 25%. These rules are pending with a
``tool:`` reason, and ``make density-windows`` holds every flagged window to
its limit inside the L. Before the top's Metal5 fill was allowed over its
SRAMs, two windows of the SRAM column had 24.2% and 24.5% of Metal5, which
that check failed.

Not run: the release bars (``make release``), and the stricter antenna deck
of the earlier runs.
