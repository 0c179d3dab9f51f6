r25: release 1.8, hits lost without the late flag
=================================================

Release 1.8 is a base-layer revision of release 1.7 with every mask new. It
repairs two cases in which release 1.7 (``59218da``) lost hits without the
late flag while the head track waited for a list slot, at both grades, for
inputs the Interface allows (design review R86 and R87), and ``ID`` reads
0x7A50_0108. The outlines, floorplan settings, clock plan, grid, registers
and top ports are 1.7's, and every target of both grades is kept.

The faults and the repairs
--------------------------

**The hand-over to the third hold rule (R86).** The second hold rule holds a
sector that has closed an entry another sector still holds, and takes the
close reports of the cycle in which they reach the window control. The third
rule (no slot free and the oldest list closed in every sector) read the
registered slot state, which rises a cycle later. When the last sectors'
reports of the oldest list arrived, the second rule let go and the third had
not yet begun, so a sector waiting at the head's start passed the item at its
gate, and the sector that closed the oldest list last ended its settling count
(2 after a close report) a cycle before the third rule reached its gate. The
list assembly's ``oldest_closed`` now also counts the close reports of the
current cycle for the oldest slot, exactly as the entry state of the second
rule does (``tas_list_assembly``).

**Hits that no rule can hold (R87).** While the head waits for a slot and the
oldest list is open in a sector and ends after the head's start, holding that
sector at the head's start would stop the chip, since the oldest list closes
there only on later items. The same holds with 12 open windows that all end
after the hit, the case that 1.7 kept by design. Such a sector passed the
head's hits into other windows, and the head's list lost them with the late
flag clear. Each sector now keeps the time of the last hit that passed its
time gate and marks a window written at or before that time late in its
table; the close report carries the bit, and the list's late flag is the
release's flag or any sector's. The sector forgets the hit once its own front
is 2^17 LSB past it, so that the compare modulo 2^20 never takes an old hit
for a new one. ``TRACKS_LATE`` now counts late lists as the list assembly
takes them, so that it counts these too (``tas_sector``,
``tas_window_table``, ``tas_close``, ``tas_list_assembly``, one new sector
port ``close_late``).

Three changes came from the first layouts and checks of the repair:

* The first layout's sector missed the kit's global Metal2 density (M2.j,
  34.89% against 35%; release 1.7's had passed at 35.00%). The fill now also
  takes tiles of 1.5 um width and of half length on its dense layers, between
  the kit's 2 x 5 um tile and the least 1 um one (``1577e62``).
* The first version kept the 34 new registers on the free clock. The sector
  then idled at 4.156 mW live at 6.66 ns, against 3.633 mW in 1.7. The late
  bit became one more field of the window-table entry, under the entry's
  clock gate, and the last passed hit got a gate of its own (``488f789``).
* That gate opened only on a passed hit, so a gate-level simulation that
  starts with the reset already low never clocked the two registers, and the
  sign-off's mutant check found the first list after power-up late with no
  mutant in (``resets`` with random start values). The gate is now open
  during reset too, as the configuration's gate is (``bbb16e7``).

Tests
-----

Every new test fails on the RTL before its repair and passes on release 1.8's
RTL, at both grades and in all four configurations. The first failing lines
are in ``r25_failing_before.txt``.

.. list-table::
   :header-rows: 1

   * - fault
     - run and section
     - before the repair
   * - R86
     - ``wrap``, first slot section: H waits for a slot, sector 0 is held at
       its start by the second rule, and sectors 1 to 3 close the oldest list
       300 cycles later
     - on 1.7's RTL, H's list with 47 photons where 48 are expected
   * - R87
     - ``wrap``, second slot section: the oldest list ends after H's start,
       so sector 0 passes 24 of H's hits into it
     - with R86 repaired alone, H's list without the late flag; on 1.7's RTL
       the flag is set through R86's gap, and the read of ``TRACKS_LATE``
       between H's release and its list's end fails (1.7 counts at release)
   * - R87, every sector and entry
     - ``overflow``: each sector in turn passes hits ahead of twelve windows,
       late ones alternating with others by table entry, twice with the
       parity swapped
     - each of eight hand-written faults in the new logic (the hit test, the
       late bit's write for every entry, entry 2 or entry 7, bit 0 of the
       entry inverted) fails it

The ``overflow`` section was written for three mutants that survived the
slot sections (the hit test in sector 1, one entry's late bit in sector 2,
and in the sector alone entry 2's write taken by entry 3). The model (its
rules 1 to 3 written from the Interface) and its unit tests were changed
first: 70 pytest cases pass, among them the late flag with twelve open
windows, a marker in place of the hit, an idle sector that keeps its hit and
a sector that forgets it at exactly 2^17. Outcomes of existing cases changed
only in the ``ID`` reads of ``workload``, ``resets`` and ``latency``.

The run
-------

All of it ran on one build, ``build/`` a link to an empty folder beside a
``git clone`` of ``d7fa916``. A stage is built again only when the content of
its inputs changes, so each restart below rebuilt only what a fix touched.

* ``make signoff THREADS=8 SIGNOFF_SERIAL=1 SIGNOFF_RECORD=--record`` on
  ``d7fa916`` built both levels and stopped in the sector's sign-off at 6.66
  ns on M2.j (Metal2 34.89%). The fill change ``1577e62`` was pulled and
  ``make signoff`` started again: the sector's GDS was filled again and the
  layouts stood. While it ran, the sector's idle runs showed the ungated
  registers, so the run was stopped and ``488f789`` pulled (a new sector
  layout and top). A mutant check beside it then failed with no mutant in,
  so the run was stopped again and ``bbb16e7`` pulled.
* ``make signoff`` on ``bbb16e7`` (the same command) built both levels
  again, signed off both sectors (``SIGNOFF PASS``), and stopped in the top's
  sign-off at 6.66 ns on ``electrical``: one slew at the track buffer's
  SRAM, 0.6025 ns against 0.5952 ns (47 min 22 s). The ECO changes
  ``0162c06`` (a larger slew margin, which did not reach the net) and
  ``a4893aa`` (the SRAM inputs' drivers kept through the timing repairs) were
  pulled, and the steps of ``make signoff`` after the sectors' sign-off were
  run in its order with the same settings: ``make gds-top``, the two tops'
  sign-off one after the other with ``--record``, the own checks at both
  periods, the reset-noise check with its bad inputs, ``make handoff`` and
  ``make handoff-check`` (65 min 41 s, exit 0). The sectors' sign-off was not
  run again, since nothing of the sector changed after ``bbb16e7``.
* ``make power-idle IDLE_THREADS=3`` on ``a4893aa`` beside the tops'
  sign-off: passed, 8 min 57 s. The top's idle configurations had been given
  the new sector's figures first (``066c860``), from the sector's idle runs on
  the same build.
* ``make antenna-strict`` on the final top GDS, and ``make release
  THREADS=8`` on ``a4893aa`` after the tops' sign-off.
* ``make picture-sector picture-top picture-top-routed`` on the build.
* A first layout of ``7549000``'s RTL in a separate clone served only to
  read the timing early (sector +0.496 ns, top +0.391 ns at 6.66 ns) and is
  not part of the record.

Sign-off
--------

::

   SIGNOFF PASS tas_sector_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The tops' ``drc`` is open on AFil.g2 and M1Fil.h to M5Fil.h alone, the six
rows in ``signoff/pending``, tried again with sign-off version 1.6d: the deck
flags 5 or 6 windows of each rule that reach into the notch, and ``make
density-windows`` holds all 33 flagged windows to their limits inside the L.
The sector's Metal2 now reads 35.03% against the global minimum of 35%
(260,927 of 744,753 um2), a thin margin. The goals pass in all four
configurations (``power_mw`` 78.991 mW in ``tas_top_150`` against 80.4).

Release bars (``make release``, 34 min 11 s, exit 2):

::

   SIGNOFF PASS tas_sector: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tas_sector_150: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL tas_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL tas_top_150 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The tops' bars fail on the same six density rows alone, since a release bar
takes no pending row; ``record`` passes against the figures that ``make
signoff`` wrote. The own checks pass at both periods
(``r25_signoff_excerpt.txt``), and the stricter antenna deck finds no marker
on the final GDS of either level (31 rules).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.7 at 6.66 ns
     - 1.8 at 6.66 ns
     - 1.7 at 7.52 ns
     - 1.8 at 7.52 ns
   * - standard-cell area, sector and top (um2)
     - 326,937; 658,945
     - 334,521; 679,364
     - the same
     - the same
   * - synthesized cells, sector and top
     - 13,334; 19,414
     - 13,521; 19,783
     - the same
     - the same
   * - sector utilization at the floorplan, after routing
     - 66.4%, 73.5%
     - 66.9%, 74.6%
     - the same
     - the same
   * - setup: sector, top, flat (ns)
     - +0.417, +0.346, +0.386
     - +0.581, +0.421, +0.443
     - +1.277, +1.206, +1.246
     - +1.441, +1.281, +1.303
   * - hold: sector, top, flat fast corner (ns)
     - +0.059, +0.084, +0.060
     - +0.024, +0.039, +0.024
     - the same
     - the same
   * - with fill grounded: setup, hold (ns)
     - +0.216, +0.072
     - +0.341, +0.051
     - +1.076, +0.072
     - +1.201, +0.051
   * - insertion delay, flat skew slow and fast (ns)
     - 2.851, 0.581, 0.226
     - 2.771, 0.563, 0.245
     - one tree
     - one tree
   * - hold buffers, sector and top
     - 1.80%, 1.27%
     - 1.55%, 1.27%
     - one layout
     - one layout
   * - static IR drop, sector, top, together
     - 0.088%, 0.127%, 0.215%
     - 0.066%, 0.116%, 0.182%
     - 
     - 
   * - power on the workload, chip and a sector (mW)
     - 74.42, 11.34
     - 78.99, 12.15
     - 67.66, 10.29
     - 71.79, 11.02
   * - routed wire, sector and top (um)
     - 904,489; 3,354,012
     - 977,105; 3,546,671
     - the same
     - the same
   * - gcell edges over the adjusted capacity, router's report, sector and top
     - 1, 1,034 (1,127 tracks over)
     - 3 (3 tracks), 1,037 (896 tracks over)
     - one layout
     - one layout

The closest hold paths end at SRAM data pins: the sector's photon store
(+0.024 ns) and the top's track buffer (+0.039 ns), both at the fast corner.
The sector's worst setup path is a merge node into the matcher (+0.581 ns),
the top's the ``pho_ready`` input into the output buffer's clock gate
(+0.421 ns).

Power rose by 0.81 mW a sector and 4.6 mW on the chip at 6.66 ns. In the
sector's idle run the flops add 0.01 mW against 1.7 and the clock tree
0.24 mW: the tree came out with 364 buf_8 and 106 buf_4 leaf buffers against
255 and 191, with the same 549 tree cells. The split of the workload's power
was not measured, and no layout was tried to win it back.

Clocks
------

The flat clock report (``r25_clock_report_excerpt.txt``) meets the insertion
limit (2.771 ns), the skew limit and aim (0.563 ns) and the hold-cell
shares. Sector 1's register mean lies 0.053 ns before the top's (window 0.05
ns), and the high SRAM of track-buffer bank 2 leads the top's registers by
0.322 ns (window 0.34 to 0.45 ns); the other sectors and SRAMs lie inside
(1.7: three sectors and bank 0 outside). Cross-boundary hold passes flat at
+0.024 ns.

Mutants and coverage
--------------------

The release bars draw mutants on 1.8's RTL: the top catches 29 of 30 and 20
of 20, the sector 29 of 30 and 19 of 20, at each grade. Coverage: top 99.8%
of lines and 99.3% of branches, sector 100% and 98.0%. The three survivors
are 1.7's, with the reasoning in run r24's record: the close report's raise
of the settling count and bit 1 of its decrement in ``tas_time_gate``, and
the upper bit of sector 0 link 2's drop backlog in ``tas_skid``. The three
survivors in the late-by-passing logic that the mutant checks left before
the ``overflow`` section are caught.

Idle power
----------

Typical corner, reported only (``make power-idle``):

.. list-table::
   :header-rows: 1

   * - state, period
     - sector 1.7
     - sector 1.8
     - chip 1.7
     - chip 1.8
   * - links live, 6.66 ns
     - 3.633 mW
     - 3.881 mW
     - 26.60 mW
     - 28.38 mW
   * - links live, 7.52 ns
     - 3.222 mW
     - 3.442 mW
     - 23.63 mW
     - 25.22 mW
   * - every link silent, 6.66 ns
     - 3.002 mW
     - 3.209 mW
     - 23.93 mW
     - 25.54 mW
   * - every link silent, 7.52 ns
     - 2.658 mW
     - 2.841 mW
     - 21.25 mW
     - 22.68 mW

Not run and open
----------------

* The tops stay open on the six density rows (``tool:``), and their release
  bars fail on these rows alone.
* The two clock-plan windows above, the top's global-route overflow (1,037
  gcell edges, as on 1.7), the thin hold at the SRAM data pins and the
  power that the sector's tree costs. No layout was tried for any of them.
* The sector's Metal2 passes the kit's global density by 0.03%.
* A sector forgets its last passed hit once its front is 2^17 LSB past it;
  the bench does not reach this, and model cases check it.
* The RTL counts a link's cycles towards its timeout while its last item
  waits in the merge tree with its skid buffer empty, and the model does not.
  The ``overflow`` section steers clear of it; which one the Interface means
  was not settled.
* The hand-written faults ran on the RTL before the late bit moved into the
  window table (``d7fa916``); on 1.8's RTL the mutant checks and release bars
  stand for them.
* ``make paths-final`` and ``make power-study`` were not run. The throughput
  of the Specification's section Throughput was not measured on 1.8.
* Carried: the SRAM cycle time at 6.66 ns (design review R44), the grounded
  fill model, the noise check's blind spots, and the core copy of
  ``LINK_TIMEOUT``'s reset value.
