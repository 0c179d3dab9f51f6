r26: release 1.9, kept times after a pause with no live sector
==============================================================

Release 1.9 is a base-layer revision of release 1.8 with every mask new. It
repairs two faults of release 1.8 (``ae38f92``) that follow a pause in which
no sector is live, at both grades, for inputs the Interface allows (design
review R88 and R89), and ``ID`` reads 0x7A50_0109. The outlines, floorplan
settings, clock plan, grid, registers and the ports of both levels are
1.8's, and every target of both grades is kept.

The faults and the repairs
--------------------------

While no sector is live, every sector is idle and there is no valid closing
global front for it to follow. Release 1.8's sectors then kept two times from
before the pause and compared them modulo 2^20 with the times that came
after it. Once the times had moved on by 2^19 LSB or more, an old time
compared as a new one.

**The merge front (R88).** ``tas_time_gate`` kept the merge front at the last
item's time, since it followed only a valid closing global front. A waiting
or silent link's item earlier than the merge front is dropped
(``tas_skid``), so after such a pause every item of every link that came
back was dropped, for up to 2^19 LSB of its data, with nothing but the drop
counters to show it. An idle sector with no valid closing global front now
clears its merge front once no entry of its table is valid and no window is
being written, and its next item is merged as after reset. A window that
stays open keeps the merge front, since the hits it waits for are still to
come and an item older than the front must still be dropped.

**The last passed hit (R89).** A sector forgot its last passed hit only once
its own front was 2^17 LSB past it. An idle sector's front is valid only
while the closing global front is, so with no live sector the hit was kept,
and windows written 2^19 LSB or more after it compared as starting at or
before it and were made late. Such a sector now also forgets the hit in any
cycle in which ``win_next_valid`` shows no waiting track. A track that
arrives later leads its hits (Interface, section Tracks), so it starts after
the hit. The last window's write reaches the sector in the cycle in which the
wait ends (the broadcast registers ``win_valid`` and ``win_next_valid``
together), so that window still takes the hit.

A first thought, closing every open window of an idle sector while there is
no closing global front, was dropped before any RTL was written: the model
then failed its existing case of a window that stays open while every link
is silent and takes the hit of a link that comes back (``test_silent_link``).
An open window is a time in flight, and the Interface's 2^19 bound covers it.

Tests
-----

Four sections cover the rules (document "Verification", section Release
1.9), and the bench keeps its twelve runs. The first two were written from the
fault report; the other two followed two hand-made faults of the repair that
passed every run. The failing lines are in ``r26_failing_before.txt``.

.. list-table::
   :header-rows: 1

   * - rule
     - run and section
     - before the repair, or under the fault
   * - R88
     - ``links``: every link disabled until no sector is live while its
       markers step on by 200,000, 600,000 and 900,000 LSB, then enabled
       again with a track and a hit of every link
     - on 1.8's RTL the list after the 600,000 LSB pause comes out
       header-only and late (the 200,000 LSB pause passes)
   * - R89
     - ``sectors``: every link disabled after a list, then six tracks about
       150,000 LSB apart
     - on 1.8's RTL T_4 comes out late
   * - R88, an open window keeps the front
     - ``links``: a window open through the pause, and one link of each
       sector back with a hit inside it but older than the merge front
     - with the front cleared whatever the table holds, the window holds 68
       photons instead of 64
   * - R89, a waiting track keeps the hit
     - ``wrap``: twelve open windows, a waiting head whose start sector 0
       has passed, every link disabled until no sector is live
     - with the hit forgotten whether or not a track waits, the head's list
       is not late

The generator checks each outcome on the model. The model has 77 pytest
cases, among them pauses of 200,000 to 900,000 LSB and the waiting head. The
regenerated cases change existing runs only in the ``ID`` reads of
``workload``, ``resets`` and ``latency``; the new sections add lists and reads
to ``links``, ``sectors`` and ``wrap``.

The run
-------

All of it ran on one build, ``build/`` a link to an empty folder beside a
``git clone`` of ``75a925e`` (the RTL of 1.9). A stage is built again only
when the content of its inputs changes.

* ``make signoff THREADS=8 SIGNOFF_SERIAL=1 SIGNOFF_RECORD=--record`` on
  ``75a925e`` laid out both levels and stopped in the sector's sign-off at
  6.66 ns: the bench cases still read ``ID`` 0x7A50_0108. The cases with the
  new ``ID`` and the first two sections (``71a6e24``) and the documents
  (``821843d``) were pulled and ``make signoff`` started again with the same
  settings. Nothing was laid out again.
* The other two sections (``4edf059``) were pulled while the sector's
  sign-off at 7.52 ns waited for its bench, so that run and both tops'
  ran the bench with all four sections, and the sector's at 6.66 ns with the
  first two. ``make signoff`` ended with exit 0 (2 h 7 min from the restart).
* The sector's idle runs (``signoff/idle/tas_sector_*.toml``, power alone)
  ran beside it, and their figures went into the top's idle configurations
  (``8e12a19``). ``make power-idle IDLE_THREADS=3`` then passed, ``make
  antenna-strict`` found no marker, and the release bars ran on the same build
  (``make release-tas_sector_150 release-tas_sector`` and the same for the
  tops, three threads each, beside the top's sign-off).
* ``make picture-sector picture-top picture-top-routed`` on the build.

Sign-off
--------

::

   SIGNOFF PASS tas_sector_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The tops' ``drc`` is open on AFil.g2 and M1Fil.h to M5Fil.h alone, the six
rows in ``signoff/pending`` with their ``tool:`` reason, tried again with
sign-off version 1.6d: the deck flags the same 5 or 6 windows of each rule
that reach into the notch, and ``make density-windows`` holds all 33 flagged
windows to their limits inside the L. The sector's Metal2 reads 35.20%
against the global minimum of 35% (1.8: 35.03%). The goals pass in all four
configurations (``power_mw`` 73.70 mW in ``tas_top_150`` against 80.4).

Release bars (sectors 18 min 10 s, tops 40 min 2 s, each pair side by side):

::

   SIGNOFF PASS tas_sector_150: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tas_sector: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL tas_top_150 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL tas_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The tops' bars fail on the same six density rows alone, since a release bar
takes no pending row; ``record`` passes against the figures that ``make
signoff`` wrote. The own checks pass at both periods
(``r26_signoff_excerpt.txt``), and the stricter antenna deck finds no marker
on the final GDS of either level (31 rules).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.8 at 6.66 ns
     - 1.9 at 6.66 ns
     - 1.8 at 7.52 ns
     - 1.9 at 7.52 ns
   * - standard-cell area, sector and top (um2)
     - 334,521; 679,364
     - 325,806; 667,041
     - the same
     - the same
   * - synthesized cells, sector and top
     - 13,521; 19,783
     - 13,451; 19,730
     - the same
     - the same
   * - cells, buffers and ties aside, sector and top
     - 13,247; 18,795
     - 13,287; 18,765
     - the same
     - the same
   * - sector utilization at the floorplan, after routing
     - 66.9%, 74.6%
     - 66.8%, 73.4%
     - the same
     - the same
   * - setup: sector, top, flat (ns)
     - +0.581, +0.421, +0.443
     - +0.409, +0.420, +0.430
     - +1.441, +1.281, +1.303
     - +1.269, +1.280, +1.290
   * - hold: sector, top, flat fast corner (ns)
     - +0.024, +0.039, +0.024
     - +0.049, +0.090, +0.049
     - the same
     - the same
   * - with fill grounded: setup, hold (ns)
     - +0.341, +0.051
     - +0.214, +0.062
     - +1.201, +0.051
     - +1.074, +0.062
   * - insertion delay, flat skew slow and fast (ns)
     - 2.771, 0.563, 0.245
     - 2.741, 0.522, 0.231
     - one tree
     - one tree
   * - hold buffers, sector and top
     - 1.55%, 1.27%
     - 1.80%, 0.87%
     - one layout
     - one layout
   * - static IR drop, sector, top, together
     - 0.066%, 0.116%, 0.182%
     - 0.076%, 0.113%, 0.188%
     - 
     - 
   * - power on the workload, chip and a sector (mW)
     - 78.99, 12.15
     - 73.70, 11.13
     - 71.79, 11.02
     - 67.01, 10.10
   * - routed wire, sector and top (um)
     - 977,105; 3,546,671
     - 901,565; 3,500,230
     - the same
     - the same
   * - gcell edges over the adjusted capacity, router's report, sector and top
     - 3 (3 tracks), 1,037 (896 tracks over)
     - 2 (1 track), 322 (212 tracks over)
     - one layout
     - one layout

The repair adds two gates of logic to the sector and changes no register,
yet synthesis and layout came out differently from 1.8's: the sector is 2.6%
smaller in cell area, with 8% less wire, and draws 1.02 mW less on the
workload at 6.66 ns. The tree and layout were not compared in detail, so
which step gave the difference was not found. The sector's worst setup path
is now the ``cfg_link_timeout`` input into the configuration's clock gate
(+0.409 ns), and the top's is still the ``pho_ready`` input into the output
buffer's clock gate (+0.420 ns). Hold is closest at the SRAM data pins: the
sector's photon store at +0.049 ns and the top's track buffer at +0.090 ns,
both at the fast corner.

Clocks
------

The flat clock report (``r26_clock_report_excerpt.txt``) meets the insertion
limit (2.741 ns), the skew limit and aim (0.522 ns) and the hold-cell
shares. All four sectors' register means now lie within 0.05 ns of the
top's (T - 0.030 to T + 0.012 ns), and the top's registers lie from T - 0.117
to T + 0.097 ns. Nine of the ten top SRAMs lead the top's registers by 0.355
to 0.425 ns, inside the plan's 0.34 to 0.45 ns. The output buffer's low SRAM
leads by 0.241 ns only, outside the window (1.8: track-buffer bank 2's high
SRAM at 0.322 ns). Cross-boundary hold passes flat at +0.049 ns.

Mutants and coverage
--------------------

The release bars draw mutants on 1.9's RTL: the top catches 29 of 30 and 20
of 20, the sector 29 of 30 and 19 of 20, at each grade. Coverage: top 99.8%
of lines and 99.3% of branches, sector 100% and 98.0%. The three survivors
are those of 1.7 and 1.8, with the reasoning in run r24's record: the close
report's raise of the settling count and bit 1 of its decrement in
``tas_time_gate``, and the upper bit of sector 0 link 2's drop backlog in
``tas_skid``. None of the mutants drawn names the two new terms (the merge
front's clear or the forgetting of the hit while no track waits), so the
hand-made faults above stand for them.

Idle power
----------

Typical corner, reported only (``make power-idle``):

.. list-table::
   :header-rows: 1

   * - state, period
     - sector 1.8
     - sector 1.9
     - chip 1.8
     - chip 1.9
   * - links live, 6.66 ns
     - 3.881 mW
     - 3.545 mW
     - 28.38 mW
     - 26.22 mW
   * - links live, 7.52 ns
     - 3.442 mW
     - 3.144 mW
     - 25.22 mW
     - 23.29 mW
   * - every link silent, 6.66 ns
     - 3.209 mW
     - 2.937 mW
     - 25.54 mW
     - 23.64 mW
   * - every link silent, 7.52 ns
     - 2.841 mW
     - 2.600 mW
     - 22.68 mW
     - 20.99 mW

Not run and open
----------------

* The tops stay open on the six density rows (``tool:``), and their release
  bars fail on these rows alone.
* The output buffer's low SRAM leads the top's registers by 0.241 ns, outside
  the clock plan's 0.34 to 0.45 ns window, while sign-off's clock checks and
  flat hold pass. No layout was tried for it.
* The top's global route still ends with 322 gcell edges over the adjusted
  capacity (212 tracks); detailed routing closed with no violation.
* A pause in which a track waits, or a window stays open, while the times
  move on by 2^19 LSB or more: these are times in flight, and the Interface
  gives no outcome. A track sent behind hits that a sector passed before a
  pause with no live sector, once no track waits, breaks the track lead and
  is not made late.
* The sector's 6.66 ns sign-off ran the bench with the first two sections
  only; the sector's release bars and every other run ran all four.
* The hand-made faults of the repair were run one run at a time in the
  simulator, not as sign-off bench checks in all four configurations.
* ``make paths-final``, ``make power-study`` and ``make study`` were not run,
  and the throughput was not measured again.
