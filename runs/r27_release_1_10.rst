r27: release 1.10, the merge front and the last hit after a long pause
=====================================================================

Release 1.10 is a base-layer revision of release 1.9 with every mask new. It
repairs two compares of release 1.9 (``a53882e``) that go wrong after a pause
with no live sector in which the times move on by 2^19 LSB or more while a
window stays open or a track waits, for inputs the Interface allows (design
review R90 and R91), and ``ID`` reads 0x7A50_0110. The outlines, the clock
plan, the grid, the registers and the ports of both levels are 1.9's, and
every target of both grades is kept.

The faults and the repairs
--------------------------

**The merge front (R90).** Release 1.9 clears an idle sector's merge front
during such a pause only once its table is empty, since an open window's hits
are still to come and an item older than a photon already stored must still
be dropped. With a window open the front stays at the last item's time. Once
the links' time has moved on 2^19 LSB or more past it, every item of a link
that comes back compares as older modulo 2^20 and is dropped (``tas_skid``),
the open window never closes, and every later list waits behind it. The
front's own update (``tas_time_gate``) compares the same way, so the front
would not have moved either.

The front is kept, and compared with the help of an anchor: the end of the
open window in the sector's lowest valid entry, registered one cycle after
the table and behind a clock gate that opens only when it changes. An open
window is among the times in flight, and a front before its end lies less than
2^19 LSB before it. An item then counts as older than the front only if it is
also older than the anchor. The skid check and the front's update use the same
rule, and the update compares each of the four first-level nodes beside the
merge tree (below). While every compare is in range the answer is the plain
compare's, so no existing case changes.

Clearing the front whenever no open window holds a photon was considered
first. It passes the new input, but it changes the outcome of the model's
existing case of a silent link that comes back with an item older than the
front while a window with no photon is open (``test_silent_link``), where the
Interface drops the item.

**The last passed hit (R91).** Release 1.9 forgets the hit in such a pause
only while no track waits. A head that waits keeps it, and a track sent behind
the head after the times have moved on 2^19 LSB compares as starting at or
before it and is made late. The sector now also forgets the hit when the
waiting head starts after it: that head is not late either way, and later
tracks start after it. A kept hit is then at or after the waiting start, and
later starts lie less than 2^19 LSB past it.

Tests
-----

Five sections cover the rules (document "Verification", section Release
1.10), and the bench keeps its twelve runs. The first and third were written
from the fault report. The second followed hand-made fault (a), the fourth
and fifth followed a mutant of the sector's release bar, each of which passed
every run before its section existed. The failing lines are in
``r27_failing_before.txt``.

.. list-table::
   :header-rows: 1

   * - rule
     - run and section
     - before the repair, or under the fault
   * - R90
     - ``links``: a window C opened 234,211 or 17,801 LSB ahead of the
       links, every link disabled until no sector is live while the markers
       step on by 568,163 or 525,291 LSB, then back (and a control round at
       334,211)
     - on 1.9's RTL the run stalls once the links come back: every item is
       dropped and C never closes
   * - R90, the front's update
     - ``links``: after each long round, one link of each sector rejoins
       with an item later than every item before
     - with the anchor left out of the update (fault (a)), a list D holds 28
       photons instead of 32
   * - R91
     - ``wrap``: twelve open windows, a head H that starts after the last
       hit and waits for an entry, a pause to 2^19 + 10 LSB past the hit,
       and a track T sent behind H
     - on 1.9's RTL T's list is late
   * - R90, the anchor's value
     - ``links``: a window of 323,788 LSB ending 2^19 - 500 LSB past the
       front, and items 600 to 1,001 LSB past its end; once more with the
       window alone in table entry 8
     - with bit 10 of the anchor set (fault (m)), and with it set only
       while entries 0 to 7 are empty (fault (m8)), the run stalls

Fault (d), the anchor left out of the skid check, stalls the run like 1.9's
RTL. The generator checks each outcome on the model, and for the long window
it checks every model cycle that the times in flight span less than 2^19 LSB.
The model has 85 pytest cases, 8 of them new. Existing expected output changed
only in the ``ID`` reads, and in ``links`` the stimulus after the new rounds
moved on in time.

The runs
--------

Three layouts were made, each from synthesis in an emptied ``build/`` beside a
clone of this branch, with ``THREADS=8``. A stage is built again only when the
content of its inputs changes.

* **``3ffbc91``.** The sector's flow route gave +0.152 ns. Its sign-off at
  6.66 ns was stopped after its timing step, on what that showed: the merge
  front's update headed the setup paths at +0.153 ns, against +0.409 ns for
  release 1.9's worst path, since the anchored compare followed the tree that
  finds the latest entered item.
  ``71fb6a2`` compares each of the four first-level nodes with the front and
  the anchor beside the tree. While the times in flight span less than 2^19
  LSB, the latest item is older than the front exactly when every item is.
* **``71fb6a2``.** The sector's flow route gave +0.354 ns. Its sign-off at
  6.66 ns, started again once on new bench cases with nothing laid out again,
  passed 29 checks and failed ``drc`` on the kit's global Metal2 density
  alone::

     fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (553.44, 336.42) in tas_sector
     layer_area_um2    : 255010.449
     ratio_percent     : 34.241

  Release 1.9's sector read 35.20%. The 1.10 cells take more of the fixed
  core (68.0% at the floorplan against 66.8%), and the floorplan check in
  continuous integration, which holds the placed sector to the
  ``utilization`` setting within 2 points, failed on the same cause. Two
  scratch builds changed the layout: a Metal2 routing adjustment of 0.75
  instead of 0.65 gave 34.187%, and an anchor taken from the last window
  written instead of the lowest entry gave 34.365% with 2,800 um2 less cell
  area. Neither was kept.
  The fill was the cause. Each of its passes fills what the one before left
  as one piece, on a raster from that piece's corner, and so it misses small
  openings between wires. A second round of the same passes placed nothing
  more, while 1 x 1 um tiles at the least space still fit in 19,097 openings.
  ``7055cfd`` gives dense layers one more pass of the least tiles over the
  open area less the placed tiles. On the same routed sector Metal2 reads
  36.765% and Metal3 37.671%. The kit's DRC decks, run on that GDS alone,
  found no rule violation. The same commit sets ``utilization`` to 0.68, what
  the core gives with the 1.10 cells. Only the floorplan check reads it.
* **``7055cfd``**, the release. ``make signoff THREADS=8 SIGNOFF_SERIAL=1
  SIGNOFF_RECORD=--record`` laid out both levels again. The sector came out
  identical to the layout of ``71fb6a2`` (the same route report), with the
  new fill. The bench cases of ``5430b25`` were pulled in after the top's
  sign-off at 6.66 ns had run its bench. ``make signoff`` then stopped at
  ``make reset-noise``, since the sector's hold repair had put a
  ``sg13g2_dlygate4sd2_1`` on ``core_rst_n`` and the check had no bar for it.
  ``8381125`` adds the bar from ``make reset-noise-bar`` (0.613 of the supply
  at 0.8 ns, 0.578 at 1.6 ns, fast corner), and ``make reset-noise
  reset-noise-bad``, ``make handoff`` and ``make handoff-check`` finished the
  run. ``make power-idle``, ``make antenna-strict`` and the pictures ran on
  the same build.

Sign-off
--------

::

   SIGNOFF PASS tas_sector_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The tops' ``drc`` is open on AFil.g2 and M1Fil.h to M5Fil.h alone, the six
rows in ``signoff/pending`` with their ``tool:`` reason, tried again with
sign-off version 1.6d. ``make density-windows`` holds all 33 flagged windows
to their limits inside the L. The goals pass in all four configurations
(``power_mw`` 77.53 mW in ``tas_top_150`` against 80.4). Every own check
passes at both periods (``r27_signoff_excerpt.txt``), the reset-noise check
with the new bar (the sector's worst net at 0.39 of the bar, the top's at
0.25), and the stricter antenna deck finds no marker on either GDS.

Release bars (three threads each for the tops, two for the sectors' last run,
each pair side by side)::

   SIGNOFF PASS tas_sector_150: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tas_sector: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL tas_top_150 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL tas_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The sectors' bars ran three times on this build. The first two passed but
left a mutant of the anchor alive (bit 10 of the entry chain's value stuck at
1), and the fourth and fifth sections followed (above). The third, on the
cases of ``2151735``, catches it. The tops' bars ran once, on the cases of
``5430b25``, and fail on the six density rows alone.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.9 at 6.66 ns
     - 1.10 at 6.66 ns
     - 1.9 at 7.52 ns
     - 1.10 at 7.52 ns
   * - standard-cell area, sector and top (um2)
     - 325,806; 667,041
     - 344,747; 675,640
     - the same
     - the same
   * - synthesized cells, sector and top
     - 13,451; 19,730
     - 14,055; 19,918
     - the same
     - the same
   * - cells, buffers and ties aside, sector and top
     - 13,287; 18,765
     - 13,761; 18,960
     - the same
     - the same
   * - sector utilization at the floorplan, after routing
     - 66.8%, 73.4%
     - 68.0%, 76.0%
     - the same
     - the same
   * - setup: sector, top, flat (ns)
     - +0.409, +0.420, +0.430
     - +0.354, +0.330, +0.351
     - +1.269, +1.280, +1.290
     - +1.214, +1.190, +1.211
   * - hold: sector, top, flat fast corner (ns)
     - +0.049, +0.090, +0.049
     - +0.091, +0.083, +0.083
     - the same
     - the same
   * - with fill grounded: setup, hold (ns)
     - +0.214, +0.062
     - +0.229, +0.085
     - +1.074, +0.062
     - +1.089, +0.085
   * - insertion delay, flat skew slow and fast (ns)
     - 2.741, 0.522, 0.231
     - 2.698, 0.571, 0.238
     - one tree
     - one tree
   * - hold buffers, sector and top
     - 1.80%, 0.87%
     - 1.75%, 0.82%
     - one layout
     - one layout
   * - static IR drop, sector, top, together
     - 0.076%, 0.113%, 0.188%
     - 0.061%, 0.097%, 0.158%
     - top 0.100%
     - top 0.087%
   * - power on the workload, chip and a sector (mW)
     - 73.70, 11.13
     - 77.53, 12.13
     - 67.01, 10.10
     - 70.48, 11.01
   * - idle power, live and silent links, chip (mW)
     - 26.22, 23.64
     - 27.42, 24.61
     - 23.29, 20.99
     - 24.36, 21.85
   * - routed wire, sector and top (um)
     - 901,565; 3,500,230
     - 1,030,300; 3,506,500
     - the same
     - the same
   * - gcell edges over the adjusted capacity, router's report, sector and top
     - 2 (1 track), 322 (212 tracks)
     - 2 (2 tracks), 357 (236 tracks)
     - one layout
     - one layout
   * - sector global Metal2 density, with fill
     - 35.20%
     - 36.77%
     - one layout
     - one layout

The repair adds 21 registers, a 12-way selection of 20 bits and 17 compares of
20 bits to each sector: 604 synthesized cells and, after layout, 18,941 um2 of
standard-cell area (5.8%), with 14% more routed wire. Each sector draws 1.0 mW more on the
workload at 6.66 ns and 0.33 mW more when idle with its links live. Release
1.9's layout had come out 2.6% smaller than 1.8's, and 1.10's is 3.1% larger
than 1.8's (334,521 um2); which steps gave these differences was not studied.
The sector's worst setup path runs from a merge-tree node into the matcher's
distance (+0.354 ns), and the top's is still the ``pho_ready`` input into the
output buffer's clock gate (+0.330 ns). Hold is closest at the fast corner:
in the sector at the ``win_next_start`` input register (+0.091 ns), at the
top and flat at a track-buffer SRAM's read enable (+0.083 ns).

Clocks
------

The flat clock report (``r27_clock_report_excerpt.txt``) meets the insertion
limit (2.698 ns), the skew limit and aim (0.571 ns) and the hold-cell
shares. Against the clock plan it misses two windows:

* Sector 0's register mean lies 0.054 ns before the top's mean T = 2.522 ns,
  4 ps outside the 0.05 ns window. Sectors 1 to 3 lie at T - 0.014, T - 0.008
  and T - 0.047 ns.
* Six of the ten top SRAMs lead the top's registers by 0.362 to 0.394 ns,
  inside the plan's 0.34 to 0.45 ns. Track-buffer banks 1 and 2 lead by
  0.281 to 0.325 ns only. The output buffer's low SRAM, 0.241 ns in release
  1.9, now leads by 0.394 ns.

The top's registers lie from T - 0.113 to T + 0.176 ns, inside their window.
Cross-boundary hold passes flat at +0.083 ns. No layout was tried for the
windows.

Mutants and coverage
--------------------

The sectors' last bars catch 29 of 30 and 19 of 20 at each grade, with the
two survivors in the settling count of ``tas_time_gate`` that releases 1.7 to
1.9 left. The tops' bars catch 28 of 30 and 20 of 20. Besides the upper bit of
sector 0 link 2's drop backlog (``tas_skid``, release 1.7's), a new survivor
sets bit 0 of the merge front at one first-level node's compare in
``tas_time_gate``. It changes that node's answer only when its item equals
an even front, where the front keeps the same time either way, or lies exactly
2^19 LSB after the front, which is outside the Interface's bound. No port can
show it, so no test was written for it; this rests on reasoning, not on a
proof. Coverage: top 99.8% of lines and 99.3% of branches, sector 100% and
98.1%.

Idle power
----------

``make power-idle`` on this build (the sector's figures are in the top's idle
configurations since ``6f2bc89``):

::

   state    period ns  sector mW  chip mW
   live          6.66     3.8780   27.424
   live          7.52     3.4393   24.363
   silent        6.66     3.2129   24.611
   silent        7.52     2.8448   21.850

Not run or not checked
----------------------

* The sectors' sign-off benches ran with the cases of ``7055cfd``, and the
  top's at 6.66 ns with those too. The top's at 7.52 ns and its release bars
  ran the cases of ``5430b25``. Only the sectors' last release bars ran all
  five sections. Each section's bench was run on the RTL in the simulator at
  both grades.
* The hand-made faults ran one run at a time in the simulator, not as bench
  checks in the sign-off configurations.
* The two clock-plan windows above, and the top's global route overflow (357
  gcell edges), were not worked on.
