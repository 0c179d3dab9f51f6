r28: release 1.10, the top's fill redone
========================================

Release 1.10's top GDS, as run r27 built it, breaks the kit's rules for fill
on Metal5, TopMetal1 and TopMetal2. This run makes the GDS again with the
repaired fill and signs both levels off again. The netlists, DEFs and
databases are r27's: no layout input before the GDS has changed since
``7055cfd``.

The fault
---------

The top fills Metal5, TopMetal1 and TopMetal2 over the sectors, and each
sector's GDS already holds its own fill of those layers. The top's tiles kept
their distance from a sector's drawn metal but not from its fill, so they
overlapped and abutted it, and the merged shapes were too narrow, too wide or
too close. The kit's decks on the top GDS of a rebuild of ``f9a45b5`` (the
layout of run r27):

.. list-table::
   :header-rows: 1

   * - deck
     - rule: markers
   * - main deck, its fill tables
     - M5Fil.a2: 9,965; TM1Fil.a1: 4,577; TM2Fil.a1: 661 (15,203 in all)
   * - extra deck (``sg13g2_maximal.drc``), its fill rules
     - M5Fil.a1: 10,305; M5Fil.b: 54,757; TM1Fil.a: 33,748; TM1Fil.b:
       34,878; TM2Fil.a: 39,312; TM2Fil.b: 18,312 (191,312 in all)

The sector's GDS has no marker of either. Sign-off's ``drc`` of the top
notes each sector as a black box, not checked inside, so it did not hold the
top's tiles over a sector against the sector's fill, and run r27's sign-off
runs reported only the six density rows. A release's sign-off of a design
over 10,000 cells also leaves the extra deck out.

The repair and the checks
-------------------------

* ``326ed13``: the fill over a block keeps the deck's least fill space (0.42
  um on Metal5, 3 um on the top metals) from the block's own fill of the same
  layer, as it does from drawn metal. The top now places 181,022 Metal5,
  8,958 TopMetal1 and 17,728 TopMetal2 tiles (270,422, 27,290 and 34,439
  before). The sector's GDS is unchanged.
* ``e23a714``: ``make fill-rules`` runs the main deck's fill tables and the
  extra deck's fill rules, the latter from a copy of the deck cut at run time
  to its layer inputs and its nine fill blocks, on both GDS files, and fails
  on any marker. The whole extra deck on the top had not finished its first
  rule after 20 minutes in either run mode; the cut runs both levels in
  about three minutes. On the old top it finds every marker above.
* ``9a91034``: ``make deck-windows`` runs both decks whole, density aside, on
  36 windows of 200 um cut from the top GDS and flattened, at the corners,
  side middles and center of each sector, and counts a marker unless it lies
  within 15 um of a side that the cut made. On the old top the window at
  sector 1's west edge counted 1,975 markers, all of fill rules (M5Fil.a1,
  M5Fil.a2, M5Fil.b, TM1Fil.a, TM1Fil.b, TM2Fil.a, TM2Fil.b).

Both checks have bad cases in continuous integration (``fill-rules-bad``,
``deck-windows-bad``): a GDS that breaks the nine rules, a missing GDS, a log
without the deck's last line, a report without a rule named, and a point
that is not one.

How the run went
----------------

The build was made from an empty folder at ``f9a45b5`` (``make gds-top``),
and its GDS stage ran again at ``326ed13``. ``make signoff THREADS=8
SIGNOFF_SERIAL=1 SIGNOFF_RECORD=--record`` then ran at ``e23a714``; its own
checks include ``make fill-rules``. ``make antenna-strict``, ``make
power-idle``, ``make deck-windows`` and the release bars ran on the same
build.

Results
-------

::

   SIGNOFF PASS tas_sector_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

* The tops' ``drc`` is open on AFil.g2 and M1Fil.h to M5Fil.h alone, the rows
  in ``signoff/pending`` with their ``tool:`` reason, tried again with
  sign-off version 1.6d: the same windows fail, and ``make density-windows``
  holds all 33 to their limits inside the L.
* Every figure that the four sign-off runs record came out equal to run
  r27's (``runs/signoff.csv`` is unchanged): timing, clocks, power, IR drop,
  area, coverage and mutants.
* ``make fill-rules``: no marker on either level. ``make deck-windows``: no
  counted marker in the 36 windows. ``make antenna-strict``: no marker.
* The kit's density deck, through its own runner, on the new top: Activ
  37.97%, GatPoly 19.24%, Metal1 44.29%, Metal2 35.95%, Metal3 36.97%,
  Metal4 37.46%, Metal5 41.80%, TopMetal1 37.59%, TopMetal2 42.19%, each
  within the kit's limits.
* Idle power is r27's to the last digit: 27.424 and 24.611 mW live and silent
  at 6.66 ns, 24.363 and 21.850 mW at 7.52 ns.
* Timing with the fill grounded: worst setup +0.184 ns at 6.66 ns (r27
  +0.229) and +1.044 ns at 7.52 ns (+1.089), hold +0.085 ns as before. The
  worst is the flat path from a list-assembly report register to
  ``scan_out[19]``. The same sessions on the old top GDS in this build give
  +0.229 ns, as in r27; on that path the data arrives 7 ps later with the new
  fill, and the required time is 60 ps earlier, since the register that the
  I/O constraints take as the mean clock arrival is another one once the
  fill around the clock nets changes. The top's worst with fill is +0.205 ns
  (+0.232 ns before, on the ``pho_ready`` path).
* Every bench of this run ran the cases of the generator of ``2151735``,
  with all five release 1.10 sections.

Release bars (``make release``'s four runs, three threads each, the tops' pair
and then the sectors' pair side by side)::

   SIGNOFF PASS tas_sector_150: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tas_sector: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL tas_top_150 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL tas_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The tops fail on the six density rows alone, since a release bar takes no
pending row. Mutants and coverage are r27's: sector 29 of 30 and 19 of 20,
top 28 of 30 and 20 of 20 at each grade, with the same four survivors; top
99.8% of lines and 99.3% of branches, sector 100% and 98.1%. Each bar notes
that the kit's extra rules were not run, this being a release of over 10,000
cells.

Not run or not checked
----------------------

* The kit's two decks have not run whole on the whole top GDS with the
  sectors inside. Sign-off checks the top with each sector as a black box and
  each sector in its own run; across the boundary only the fill rules run
  over the whole GDS, and the other rules in the 36 windows.
* The release bars leave the extra deck out for both levels (over 10,000
  cells). The fill rules of the extra deck run in ``make fill-rules``; its
  other rules ran in the four full sign-off runs, at the top with each
  sector as a black box.
