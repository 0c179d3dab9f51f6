r24: release 1.7, five repairs of the function
==============================================

Release 1.7 is a base-layer revision of release 1.6 with every mask new. It
repairs five faults that release 1.6 (``77c5002``) shows at its ports, at
both grades, for inputs the Interface allows (design review R81 to R85), and
``ID`` reads 0x7A50_0107. The outlines, floorplan settings, clock plan, grid,
registers and top ports are 1.6's, and every target of both grades is kept.

Both sectors are signed off at both grades, and the tops are open only on
the six density rows of release 1.4's ``tool:`` reason. Every target of the
requirements holds at both grades. The repairs cost 4% of the sector's cell area and 1.87 mW of
the chip's workload power at 6.66 ns (74.42 mW against the goal of at most
80.4), and the clock plan's windows for the sectors' register means and one
bank of top SRAMs are missed (below).

The faults and the repairs
--------------------------

**Rejoining items (R81).** The skid buffer checked the head of a silent or
waiting link against the time of the last item that had left the merge tree.
While the link was left out, the nodes on its path had taken the other input,
so they could already hold later items of other links. The rejoining item then
left the tree after later photons, and a later item could close its window
first, so it was neither in its list nor dropped. The merge front is now the
latest time that has entered the merge tree: a registered maximum over the four
first-level nodes, one cycle late, plus a compare of the rejoining head with
the node its own link feeds, which holds anything popped in the cycle before
the head arrived (``tas_time_gate``, ``tas_skid``).

**The far head held no sector (R82).** A head track that waited for the 2^18
rule was exempt from every hold, so a sector that had reached its start passed
its hits before the window existed, and a sector that ran on beside a stopped
one could pass the stopped one by more than 2^19. Such a head now holds every
sector but the one whose front is the global front, which keeps moving, so
the rule cannot deadlock; the other hold rules apply as for any head
(``tas_window_control``).

**Idle sectors closed their windows at once (R83).** A window written into an
idle sector was closed on the write, so the sector lacked it when it came back.
An idle sector now closes its windows on the front it follows, and at once only
while there is no such front (``tas_close``).

**The last closer was held by no rule (R84).** With the table full, the sectors
that closed the head's awaited entry last were not held while their close
report went to the window control and the released window came back, so their
items at or after the head's start were matched without it. While a head
waits, the time gate now holds such an item until the sector's closing front
has taken it and the window control's answer to everything the sector has
passed, written and closed has reached the gate: a count raised to 8 on a
pass, to 5 on a window write or a held front, and to 2 on a close report. The
closing front counts an item that waits at the gate with the matcher empty, so
a held item closes the windows that end before it (``tas_time_gate``,
``tas_close``; assertions ``a_settle``, ``a_held_front`` and the stage checks).

**The configuration bundle changed during an AHB reset (R85).** In
``tas_config_transfer`` the launch condition stayed true while ``ahb_resetn``
was low, so the bundle, which has no reset, loaded at every ``ahb_clk`` edge of
the reset, while the core could still take a request that the reset had cut
short. A launch now also waits for a two-stage flag that ``ahb_resetn`` clears,
so the bundle holds from launch to acknowledge through an AHB reset too. The
command and snapshot transfers were read for the same pattern: their launches
need a transfer taken after the slave has left reset, so they cannot load
during an AHB reset or within two core cycles of it.

Two changes came from the tests of these repairs:

* The first settling rule held an item only for a count after a pass or a
  close report. An item that reached a settled gate and was itself the first
  item after the awaited entry's end passed at once, closed the entry and
  missed the head window (the quiet last-closer round of ``wrap``). The gate
  now also waits for the closing front to take the item (``c51f77d``).
* With that, a held item closed the awaited entry in its own sector, and the
  second hold rule then held the sector while idle sectors still held the
  entry. Idle sectors closed only on the global front, which a held item does
  not move, so with one live sector the chip stopped (a ``wrap`` section that
  hangs into the watchdog on the RTL before ``35023e0``). Each sector now
  reports its closing front, the window control forms the live sectors'
  earliest closing front beside the global front, and the idle sectors follow
  that one. The global front alone still decides the late, retire and 2^18
  tests, so a held item never makes a list late. The sector gains the outputs
  ``close_front`` and ``close_front_valid`` and the input ``win_next_valid``.

Tests
-----

Every new test fails on the RTL before its repair and passes on release 1.7's
RTL, at both grades and in all four configurations. The first failing lines
are in ``r24_failing_before.txt``.

.. list-table::
   :header-rows: 1

   * - fault
     - run and section
     - on 1.6's RTL
   * - R81
     - ``links``: a silent link, then waiting ones, sends a hit older than
       hits already in the tree (three rounds), and a silent link sends one
       cycle after its first-level partner sends a later hit
     - 32 photons where 28 are expected
   * - R82
     - ``wrap``: a track 2^18 ahead of the global front, and a sector that
       stops while the others carry tracks 2^19 beyond it
     - 32 hits unassigned; the watchdog
   * - R83
     - ``sectors``: six windows written into an idle sector, with sector 1,
       sectors 1 to 3 and sector 0 idle, and an idle sector behind three
       live sectors whose fronts differ
     - 15 photons where 20 are expected
   * - R84
     - ``wrap``: the last closer of the awaited entry (two rounds), a quiet
       round whose closing hit meets a settled gate, and one live sector
       whose held item frees the entry
     - 27 photons in A_0 where 24 are expected
   * - R85
     - ``make config-transfer``, a unit bench of ``tas_config_transfer``
       alone, resets 1 to 19 ns after a launch, 80 to 150 ns long, over
       ``core_clk`` phases in 0.1 ns steps at both periods
     - all 12 groups fail (the bundle reloads 20 ns after the launch, 0.43 ns
       after the core took it)

Fault 5 cannot be seen at the ports in zero-delay simulation: the core takes
either the old or the new bundle whole, and the AHB side sends the reset
values again afterwards. The unit bench therefore looks inside the module,
which the sign-off bench may not do, and runs in ``make ci``.

Outcomes of existing cases changed where the rules changed them: in
``sectors`` the hits of an idle sector's windows are now stored (48 more
beats, ``SECTOR_ASSIGNED[1]`` and ``PHOTONS_SENT`` higher); ``workload``,
``resets`` and ``latency`` read the new ``ID``. In ``resets`` a link enabled
again after an AHB reset now sends one marker at the settled front before its
traffic, since under the new merge front its first item raced the other
links into the tree and the timing variants disagreed on the drops. The bench
watchdog is 40,000 cycles (12,000 before), since a stopped sector's links take
up to 32,768 cycles to time out one after another.

The run
-------

* ``git clone`` of ``9c33263`` into an empty folder, ``build/`` a link to an
  empty folder. A mutant check of four threads (for the ``sectors`` round of
  ``2082e8b``) and ``make antenna-strict`` ran beside parts of ``make
  signoff``, and the CI of ``0714ad0`` beside ``make release``.
* ``make signoff THREADS=8 SIGNOFF_SERIAL=1 SIGNOFF_RECORD=--record``: exit 0
  in 95 min 47 s, with no stop and no edit. It built both levels from
  synthesis to filled GDS, signed off all four configurations one after the
  other (the bench takes 25 to 30 s now, so the grades did not share the
  machine), ran the own checks at both periods, the reset-noise check with
  its bad inputs, the hand-off and its read-back at three corners. The four
  idle runs of the sector (``signoff/idle/tas_sector_*.toml``) ran on that
  build's sector beside the sign-off runs, for the figures of ``02c86b8``.
* ``make antenna-strict`` on that build: 31 rules, no marker on the sector's
  or the top's GDS (22 min 34 s).
* The checkout was then brought to ``0714ad0`` (the sign-off record, the idle
  figures, one more ``sectors`` round for a surviving mutant, and documents).
  No layout input changed, so no stage was built again. ``make power-idle``
  and ``make release`` ran on the same build: ``make power-idle
  THREADS=8`` passed in 8 min 40 s, and ``make release THREADS=8`` took
  44 min 30 s; it exits 2, since the tops' bars fail on the density rows
  below.
* ``make picture-sector picture-top picture-top-routed`` on that build.
  ``make paths-final`` and ``make power-study`` were not run.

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
The goals pass in all four configurations (``die_area_um2`` 744,753 and
6,837,488 um2, ``power_mw`` 74.422 mW in ``tas_top_150``).

Release bars (``make release``, on ``0714ad0``):

::

   SIGNOFF PASS tas_sector: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tas_sector_150: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL tas_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL tas_top_150 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The tops' bars fail on the same six density rows alone, since a release bar
takes no pending row; ``record`` passes against the figures that ``make
signoff`` wrote.

The own checks pass at both periods (``r24_signoff_excerpt.txt``): flat
timing, the clock report, fill timing, the density windows, scan shift
through 4 and 21 chains, the four-state reset after each reset, the IR split,
the reset-noise check at half the bar (sector worst 0.23 of the bar, top
0.28) with every bad input, and the hand-off read back at three corners.
``make config-transfer`` passes 12 of 12 groups.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6 at 6.66 ns
     - 1.7 at 6.66 ns
     - 1.6 at 7.52 ns
     - 1.7 at 7.52 ns
   * - standard-cell area, sector and top (um2)
     - 314,766; 649,230
     - 326,937; 658,945
     - the same
     - the same
   * - synthesized cells, sector and top
     - 12,558; 18,984
     - 13,334; 19,414
     - the same
     - the same
   * - sector utilization at the floorplan, after routing
     - 65.0%, 71.8%
     - 66.4%, 73.5%
     - the same
     - the same
   * - setup: sector, top, flat (ns)
     - +0.293, +0.470, +0.345
     - +0.417, +0.346, +0.386
     - +1.153, +1.330, +1.205
     - +1.277, +1.206, +1.246
   * - hold: sector, top, flat fast corner (ns)
     - +0.075, +0.079, +0.070
     - +0.059, +0.084, +0.060
     - the same
     - the same
   * - with fill grounded: setup, hold (ns)
     - +0.163, +0.073
     - +0.216, +0.072
     - +1.023, +0.073
     - +1.076, +0.072
   * - insertion delay, flat skew slow and fast (ns)
     - 2.563, 0.527, 0.235
     - 2.851, 0.581, 0.226
     - one tree
     - one tree
   * - hold buffers, sector and top
     - 1.82%, 1.08%
     - 1.80%, 1.27%
     - one layout
     - one layout
   * - static IR drop, sector, top, together
     - 0.057%, 0.116%, 0.172%
     - 0.088%, 0.127%, 0.215%
     - 
     - 
   * - power on the workload, chip and a sector (mW)
     - 72.55, 11.20
     - 74.42, 11.34
     - 65.96, 10.15
     - 67.66, 10.29
   * - routed wire, sector and top (um)
     - 883,110; 3,296,400
     - 904,489; 3,354,012
     - the same
     - the same
   * - gcell edges over the adjusted capacity, router's report, sector and top
     - 0, 327
     - 1 (free tracks), 1,034 (1,127 tracks over)
     - one layout
     - one layout

Clocks
------

The flat clock report at the slow corner (``r24_clock_report_excerpt.txt``):

::

   slow    top        flop   5629  2.557  2.695  2.851  0.294
   slow    top        sram   20    2.271  2.352  2.489  0.218   -0.344
   slow    u_sector0  flop   2773  2.555  2.636  2.708  0.153
   slow    u_sector1  flop   2773  2.595  2.676  2.748  0.153
   slow    u_sector2  flop   2773  2.525  2.606  2.678  0.153
   slow    u_sector3  flop   2773  2.544  2.625  2.697  0.153
   pass  insertion delay 2.851 ns, limit 5.1 at slow
   pass  flat skew 0.581 ns, limit 0.8 at slow
   pass  flat skew aim 0.581 ns, aim 0.70 at slow

Sign-off's clock checks, the flat skew aim and the cross-boundary hold pass
(flat, fast corner +0.060 ns at the sectors' SRAM write data, +0.218 ns at
the slow corner). The plan's windows do not all hold. The sectors' register
means lie 0.019 to 0.089 ns before the top's, three of them outside the
0.05 ns window (1.6: 0.032 to 0.049 ns after it). The SRAM pins of the track
buffer's bank 0 arrive at 2.489 ns, 0.206 ns before the top's registers'
mean, where the plan asks for 0.34 to 0.45 ns; the other top SRAMs lie
inside. The whole tree is 0.29 ns later than 1.6's. These were found after
the run, and no layout was tried to bring them back.

Mutants and coverage
--------------------

The release bars draw mutants on 1.7's RTL with the bench of ``0714ad0``:
the top catches 29 of 30 and 20 of 20, the sector 29 of 30 and 19 of 20, at
each grade. Coverage: top 99.8% of lines and 99.5% of branches, sector 100%
and 98.9%. In ``make signoff`` (the bench of ``9c33263``, one ``sectors``
round fewer) the top also left survivor 27 in the closing global front's
selection; the round added in ``2082e8b`` catches it.

Three survivors are left, and none changes an output that a port-level test
can check:

* Sector, ``tas_time_gate``: the close report's raise of the settling count
  to 2 stuck off. Every close report follows a pass, a window write or a held
  front closely enough that the counts those set (8 and 5) still run, so the
  raise never lengthens a hold. The assertion ``a_settle`` checks the count
  in RTL simulation, but a mutant run carries no assertion.
* Sector, ``tas_time_gate``: bit 1 of the decremented count inverted. The
  count then never rests at zero, so an item at or after a waiting head's
  start waits longer; where it goes and in what order is unchanged, and the
  bench checks outcomes, not the cycle in which an item passes.
* Top, ``tas_skid`` of ``u_sector0`` link 2: the upper bit of the drop
  backlog stuck at 0. It is set only when three drops fall due in one cycle.
  A link drops at most one item at its port and one at its head in a cycle,
  and a head is dropped after the link is disabled only for the one entry
  taken in the disabling cycle, so the backlog never exceeds one. This is
  reasoning, not a proof.

Five survivors of the first draws got better tests, each seen to fail with
its mutant in: windows written into sector 2 while idle, a sector's last link
disabled in mid-stream (links 4 and 5), a silent link that sends one cycle
after its first-level partner, and an idle sector behind live sectors whose
fronts differ (``r24_failing_before.txt``).

Idle power
----------

Typical corner, reported only (``make power-idle``):

.. list-table::
   :header-rows: 1

   * - state, period
     - sector 1.6
     - sector 1.7
     - chip 1.6
     - chip 1.7
   * - links live, 6.66 ns
     - 3.654 mW
     - 3.633 mW
     - 25.50 mW
     - 26.60 mW
   * - links live, 7.52 ns
     - 3.241 mW
     - 3.222 mW
     - 22.68 mW
     - 23.63 mW
   * - every link silent, 6.66 ns
     - 3.042 mW
     - 3.002 mW
     - 23.04 mW
     - 23.93 mW
   * - every link silent, 7.52 ns
     - 2.695 mW
     - 2.658 mW
     - 20.47 mW
     - 21.25 mW

The sector idles a little lower, and the top's own part about 1.1 mW higher
(12.06 mW against 10.88 mW live at 6.66 ns, the chip less four sectors). The
top's tree is 0.29 ns longer than 1.6's; its split by register group
(``make power-study``) was not run.

Not run and open
----------------

* The tops stay open on the six density rows (``tool:``), so no release holds
  the top signed off, and their release bars fail on these rows alone.
* The clock plan's windows above, and the top's global-route overflow: 1,034
  gcell edges over the adjusted capacity (1,127 tracks), against 523 with
  free tracks on a working layout of 1.7's RTL before the sectors' 84
  closing-front wires were added. Detailed routing closed with no violation.
* The bench meets the closing global front with one live sector whose
  closing front runs ahead; several such sectors, and a far head's front
  sector under the other hold rules, are covered by model cases only. No
  case has a live sector whose links all time out while it is the last
  holder of an awaited entry. The timing-exact example of R81 (other links
  14 to 25 LSB ahead at the ports) is not in the bench; its rounds make the
  tree's contents certain instead.
* The unit bench of the configuration transfer is zero-delay and names
  signals inside the module, so a rename stops its build rather than
  passing.
* The bench watchdog is 40,000 cycles, so a hang takes that long to report.
* Carried: the SRAM cycle time at 6.66 ns (design review R44), the grounded
  fill model, the noise check's blind spots, and the core copy of
  ``LINK_TIMEOUT``'s reset value, visible at no port.

