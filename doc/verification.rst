Verification
============

The testbench ``tas_tb`` drives ``tas_top`` at its ports only and checks every
output against a reference model. The model predicts every list and every
counter from the hits, the tracks and the register writes. We wrote both from
the Interface document and did not read the RTL to decide what is expected.

Model and cases
---------------

``model/tas_model.py`` is the reference model. It keeps the state the Interface
names (link states, merge fronts, window tables, entries, slots, release
sequence numbers, the time gate and the counters) and applies its rules one
item at a time: nearest center, ties to the track released first, 32 photons
a slot and sector, packing across sectors, late and retired tracks, idle
sectors and dropped items. ``model/test_tas_model.py`` checks it with pytest
on small cases worked by hand.

The model returns ``ID`` 0x7A50_0110 (release 1.10) and takes 4096 as the reset value of
``LINK_TIMEOUT`` on the AHB side and in the core. It keeps the full flag of
``TRACK_LEVEL``, which is set at the end of every cycle in which the track
buffer holds 1,024 tracks, after any clear in that cycle, and is cleared by a
core reset and by ``CONTROL`` bit 0. Six pytest cases cover the ``ID``, the
default after each reset and after a write, a link with 2,000-cycle gaps that
is kept live by the default and goes silent and loses a hit under 1024, the
flag set and held through ``CONTROL`` bit 1 and ``ahb_resetn``, the set
winning over a clear in the same cycle, and the clear by a core reset.

The model follows the rules of release 1.7 (see Release 1.7) and those of
releases 1.8, 1.9 and 1.10 (see the sections of those releases):

* The merge front of a sector is the latest item that has entered its merge.
  The model keeps no skid buffers or merge nodes, so an item counts from its
  port transfer. In an idle sector the merge front follows the closing
  global front. While that front is not valid, an idle sector whose table
  holds no window has no merge front. An item is older than a merge front
  that lies before the end of one of the sector's open windows only if it is
  also older than that end. The model takes the first such window of its
  table, the RTL the window in the lowest entry, which give the same answer
  while the times in flight span less than 2^19 LSB.
* A head track that waits for the 2^18 rule holds every sector except the
  live one whose front is the global front (the lowest on a tie). That sector
  is still held by the second and third hold rules.
* Every sector has a closing front beside its front. It is the time of the
  last item that passed, or of an item held at the gate once the sector has
  taken it as its closing front, so it can run ahead of the front. The
  closing global front is the earliest closing front of the live sectors.
  It is valid only when some sector is live and every live sector has one.
* An idle sector's front, closing front and merge front follow the closing
  global front, and its windows close on it. While that front is not valid,
  an idle sector closes each window as soon as it is written. The global
  front alone decides late and retired tracks and the 2^18 rule.
* While a head track waits, a sector passes an item at or after its start
  only once the gate it holds answers its last pass and its last close. The
  answer comes one cycle after the window control sees them, plus the
  release latency, and a pass is seen one cycle later than a close, for the
  store stage. An item held at the gate closes the windows that end before
  it, and the sector's reported front stays where it was.
* Such an item also waits until it has been held once as the closing front,
  and until the answer to that and to every window written into the sector
  has come back. The model marks the item as taken on its first held cycle
  and clears the mark when an item passes.
* The second and third hold rules read the same state, the closes that the
  window control has seen, so when the last close of the oldest list
  arrives the one rule ends and the other begins in the same cycle.
* Each sector keeps the time of the last hit (not marker) it passed, also
  after it becomes idle, and drops it once its own front is 2^17 or more
  after the hit, compared modulo 2^20. An idle sector whose front falls
  behind the hit keeps it. While the closing global front is not valid, an
  idle sector also drops it in any cycle in which its delivered gate shows
  no waiting head, or a waiting head that starts after the hit. When a
  window is written into the sector, or
  closes there at once, a kept hit at or after the window's start marks the
  window late in that sector. A list is late when its window opened late or
  was retired, or is late in any sector.
* ``TRACKS_LATE`` counts a late list once, when the list assembly takes it,
  retired lists included.

Twelve pytest functions (nineteen cases) cover these rules. The eight that
test a change fail on the model of release 1.6. The case of a quiet sector
whose first item closes the entry the head waits for, and the case of the far
head's front sector held by the second rule, also fail on the model before
the first amendment. Two more cover the second. One forms both global fronts
from set sector fronts. In the other only sector 0 is live with a full table,
and its held item must free the entry that the head waits for. On the model
before the second amendment that entry stays closed in sector 0 only and the
case fails. The other two check what stays: the
first item of a waiting link before any merge front is merged, and a window
written while no sector is live closes at once.

Four more functions (thirteen cases) cover release 1.8. A hit that sector 0
passes while the twelve open windows all end after it makes the waiting
head's list late under three timings, and a marker in its place does not.
The list is late also when sector 0 becomes idle after the hit, its links
disabled or silent, before the head's window is written. In another case
every open window ends more than 2^17 after sector 0's hit, so sector 0 is
never held and passes a marker 2^17 - 1 or 2^17 after the hit while the
head waits. The head's list is late after the first and not after the
second. A list opened late and a retired one count in ``TRACKS_LATE`` only
once their lists are closed everywhere. The hit and counting cases fail on
the model of release 1.7. The idle cases fail on a model that forgets the
hit when the sector becomes idle, and on one that compares the front with
the hit without sign. The case at 2^17 fails on a model that never forgets,
and the case at 2^17 - 1 on one that forgets a step early.

``tests/gen_cases.py`` builds each run as a list of operations (offer tracks,
offer items on links, register accesses, resets, output stalls) and executes
it on the model. From that it writes four files per run into ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.script``
     - the commands the bench executes, with the expected register values
   * - ``NAME.links``
     - the items of each link, each with the idle cycles before it, in
       segments the script releases
   * - ``NAME.tracks``
     - the tracks, in segments, some held until a number of hits has passed
   * - ``NAME.beats``
     - every expected beat of the photon output, in one segment per core
       reset

Every script starts by polling ``STATUS`` until the core holds its
configuration. A run with a seed reads ``NAME_SEED.*``. The bench itself uses
the seed only for the phase of the register clock and for the random
``pho_ready`` pattern, which do not change any expected result. The script
records ``OPEN_WINDOWS`` from the RTL package, and the bench fails at once when
the package no longer matches, so the cases must then be generated again:

.. code-block:: sh

   python3 tests/gen_cases.py
   python3 -m pytest model

Where the outcome depends on timing
-----------------------------------

The Interface leaves some outcomes to the cycle: whether a track is late,
whether an item on a waiting or silent link is older than the merge front,
when a link times out, and where a core reset cuts the output. The model is a
cycle-stepped abstract machine, and the generator runs every case under the
reference timing and under six timing variants, with other latencies for
release, close reports, fronts, the configuration transfer and the track
buffer, other link capacities, output buffer sizes and random stalls in
sectors, links and output. A case is written only if all of them give the same
script, the same lists, the same links going silent, no live link idling
beyond 60% of ``LINK_TIMEOUT`` before it resumes, and every track at least 16
cycles ahead of its first hit. The stimulus is built to make this hold:

* Tracks are sent first, then hits after 40 cycles. Long runs hold each track
  until the hits have come within 100,000 LSB of its start, so that no time in
  flight is more than 2^19 from another.
* A waiting or silent link whose sector goes on with traffic sends its first
  items, and the bench syncs on them, before any other link of the sector
  sends a later item. The merge front takes every item that enters the merge
  tree, so an item that races later items of other links into the tree is
  dropped or merged by the cycle.
* A register write that changes a link's state is made while that link has
  nothing in flight, or sends only items that are dropped in either state,
  and the bench polls ``STATUS`` until the core holds the configuration. The
  exceptions are a link disabled while it sends a marker every cycle, and a
  silent link disabled as it starts to send one every cycle. How many of
  those markers are merged depends on the cycle the disable acts in, so they
  lie in no window and the counters are cleared before any is read.
* Items on a waiting or silent link follow a point where every other link of
  the sector ends on a marker at the same time and the sector has settled, so
  the merge front is exactly that time. A busy link sending while it is
  enabled again sends items far behind the front until the bench has seen the
  configuration taken, then items ahead of anything the other links can
  reach. A re-enabled sector first gets one marker on every link at a common
  time.
* The lagging sector in the table-full case reaches each decision 60 to 100
  cycles after the others, well beyond the pipeline's own delay.
* A sector whose links all stop holds its last items in the merge tree, since
  a live link with an empty skid buffer holds the merge. Its links therefore
  go silent one after another, and the model counts the idle time from a
  later point than the RTL. Where every link of a sector must go silent, the
  bench polls ``LINK_SILENT`` until all of them are, with the timeout cut to
  300 cycles, and the sector that keeps the others waiting sends for 8,000
  cycles, longer than the poll can last.
* Each run ends by disabling every link, so that the last items in the merge
  trees drain and the counters stop before they are read.
* Before a core reset the bench waits for a number of beats, then checks what
  leaves as a prefix of what the model sends when not reset.

Bench
-----

The bench runs ``core_clk`` at ``+period_ns`` (7.52 ns by default) and
``ahb_clk`` at 20 ns, offset by a seed-dependent phase, with ``scan_en``,
``test_mode`` and ``scan_in`` at 0. Both resets are held from time 0 and no
output is judged until both have been released. Inputs change just after a
rising edge and outputs are sampled at the falling edge. The hit, track and
photon ports are handled by ``tas_tb_hit_source``, ``tas_tb_track_source`` and
``tas_tb_photon_sink``, and the register port by an AHB-Lite master in
``tas_tb``. The master drives another address in IDLE cycles, as AHB-Lite
allows, so a slave that takes the address bus during its own wait states
reads the wrong register. ``ahb_ready`` is the slave's own ``ahb_readyout``,
except in the data phase of another slave that the bench plays, which holds
it low while this slave's next address phase waits on the bus. The checks
below apply in every cycle.

.. list-table::
   :header-rows: 1

   * - output
     - check
   * - ``pho_*``
     - Every beat with ``pho_valid`` high equals the next expected beat,
       ``pho_last`` included. ``pho_valid`` high with no list due fails, and
       so do a change of data or a fall of ``pho_valid`` before the beat is
       taken. ``pho_valid`` is low in core reset.
   * - ``hit_ready``
     - Low in core reset and for 3 cycles after it. High on every link the
       configuration disables.
   * - ``trk_ready``
     - Low in core reset and for 3 cycles after it. Low against a full track
       buffer.
   * - ``ahb_readyout``, ``ahb_resp``
     - High and OKAY outside a data phase and while ``ahb_resetn`` is low,
       also while an address phase waits behind another slave's wait states.
       An ERROR takes two cycles, the first with ``ahb_readyout`` low. A
       write of ``CONTROL`` completes with no wait state.
   * - ``ahb_rdata``
     - Equal to the model's value on every read.

A run fails on the first mismatch, when it passes its cycle limit (three
times the model's cycles plus 30,000), or when no port transfers anything for
40,000 cycles outside an output stall. A sector whose eight links all stop
goes idle only as its links time out one after another, which can take eight
default ``LINK_TIMEOUT`` periods (32,768 cycles) while the other sectors are
held. ``+keep_going`` reports up to 50 photon
mismatches instead of stopping, ``+show_beats`` prints every beat taken and
``+trace`` every script command, to locate a failure. A run prints
``FIGURE cycles`` and, last, ``BENCH PASS``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - plusargs
     - what it checks
     - covers
   * - ``+test=workload``
     - Every link always offering a hit, 46% of hits in windows, lists of
       about 64 photons with odd counts per sector, back to back. Prints
       ``FIGURE hits_per_cycle`` and ``FIGURE photons_per_cycle`` over 3,000
       cycles that start 800 cycles after the first hit (goals 4.0 and 1.8).
       Times cross 2^20. Counter clear through ``CONTROL``.
     - R5, R9
   * - ``+test=resets +seed=1``, ``+seed=2``
     - Core reset, register-port reset and both together in mid-traffic, each
       at its minimum length (8 and 4 cycles). A non-default
       ``LINK_ENABLE`` and ``LINK_TIMEOUT`` survive a core reset, and the
       core takes them again before any hit. A reset of either side or both
       0 to 7 register-clock cycles after a configuration write, to land in
       every phase of the transfer. A register read and hits and tracks in
       the first cycle after each reset. Core registers give ERROR during a
       core reset. The seeds take the phases in opposite orders. Then a
       transfer in the first cycle after ``ahb_resetn`` rises (see First
       transfer after reset). ``LINK_TIMEOUT`` at 4096 after each reset, and
       a link kept live by it (see Timeout default and full flag). Both runs
       start from a random state (see Random start state).
     - R6
   * - ``+test=links``
     - Every link idle for 2,300 cycles under the default timeout, and still
       live. The timeout boundary to the cycle: link number 7 of every
       sector sends its next item after 4,095 and after 4,096 idle cycles
       under the default, and link number 2 after 1,499 and 1,500 under a
       written 1500 (see Regression of release 1.5). Link 3 disabled with two hits in its skid buffer, which are merged, and
       enabled again 30 us later: older items dropped, merged again from the
       first item not older than the merge front. Link 12 enabled again while
       it sends a hit every 50 cycles without markers. Link 21 goes silent
       (``LINK_SILENT``, sticky until cleared through ``CONTROL``), then
       drops its older items and merges the newer ones. Every link disabled
       while it sends a marker every cycle, so that it takes one in the cycle
       the disable acts, then enabled again: its first marker equals the merge
       front and makes it live, so the merge waits 40 cycles for its next
       hit. Each link number enabled again with an empty skid buffer drops
       an older marker while it waits, goes live on one equal to the merge
       front and holds the merge for its next hit. Every link enabled and
       silent for 1,500 cycles between two marks, the idle power window. A
       core reset while no link is live (even link numbers waiting,
       odd ones silent), after which each link number in turn holds the merge
       while the other seven links of its sector hold later items. Link 3 of
       every sector silent, then disabled as it starts to send a marker every
       cycle, 0 to 15 cycles after the write (four rounds of four sectors),
       followed by a window that every sector must merge past the disabled
       link to close. Link 30 disabled while it keeps sending. A silent link,
       then two waiting ones, send a hit older than later hits held in the
       merge tree, which must be dropped (see Release 1.7). In each sector s
       link 2s + 1 is silent and sends a hit one cycle after link 2s sends a
       later one, with every other link silent. The later hit is then in
       their shared first-level node and not yet in the merge front, and the
       older hit must be dropped. Both ports are always ready there, so the
       two transfers are exactly one cycle apart.
     - R1, R8, R17
   * - ``+test=sectors``
     - Sector 3 disabled from the start (an idle sector). Sector 1 disabled in
       mid-traffic and enabled again. The eight links of sector 2 stop
       without markers and go silent one after another, and the chip goes on.
       Sector 1 idle twice while windows are written. A window opened before
       it fell idle stays open there and keeps its later photons from sector
       1, with bit 16 of the global front at 0. Windows written while it is
       idle (the second time one in every table entry) stay open there until
       the global front passes their end, so its later hits in them are
       stored. Markers that sector 1 sends behind the global front when
       enabled again are dropped. Six windows written while sector 1 is idle
       take a hit from every link each (32 photons), then the same with
       sectors 1 to 3 idle at once and with sector 0 idle. Sector 1 idle
       while sectors 0 and 3 run 20,000 LSB ahead of sector 2, with a window
       written between the fronts. Sector 1 follows the earliest closing
       front, sector 2's, so when enabled again its marker between the
       fronts is merged and its hits are in the window's list. Bit 19 of the
       time is set there, so a closing front of zero would also close the
       window in sector 1. Each link number
       in turn is the last enabled link of a sector (sectors 0 to 3 for link
       numbers 0 to 3 and again for 4 to 7), sends a marker every cycle and
       is disabled with the rest of its sector, while the other three
       sectors fill three windows. Alone in the merge, it takes an item in
       the cycle the disable acts, and it must stay left out, or no list
       comes out. A timeout of 0 never makes a link silent.
     - R1, R15
   * - ``+test=overflow``
     - Sectors with 0 to 60 photons in one slot: the 33rd is dropped and
       flagged, lists of 128 photons, and a full nearer window that does not
       pass its photon to the farther one. Two rotations of the 16 list
       slots: slot 3's window open across slot 1's write with photons before
       and after it, and slot 3 taken again after slot 1's release retired.
       This relies on slots being handed out round robin from 0 after a core
       reset, as the RTL does. Each sector in turn passes hits ahead of every
       second window of twelve that fill entries 0 to 11, then of the other
       half, while the other sectors stay behind every start (see Release
       1.8). Exactly those lists must carry the late flag.
     - overflow
   * - ``+test=ties +seed=1``, ``+seed=2``
     - Pairs of windows with hits at equal distance, under two idle patterns
       (sector 0 slow, or sector 3 with pauses). A window 100,000 LSB long and
       17 shorter ones centered on it, released with sequence numbers that
       wrap: the long window keeps every tie, and the shorter windows that
       find no free entry before the front has passed them are retired as
       late. Each entry of the window table above 0 holds a window with an
       even sequence number that wins a tie against the next window
       released, which takes the entry below it (seed 1) or entry 0 (seed 2).
       This relies on entries being taken lowest first, as the RTL does.
     - R7, R18
   * - ``+test=lagging``
     - A track every 36 cycles, windows 108 cycles long, link 31 idle for 220
       cycles, ``TRACKS_LATE`` 0. A full window table with the next track's
       hits held at the gate in three sectors until the lagging one frees an
       entry. Twice more, with sector 3 and then sector 0 lagging: the three
       sectors held at the gate stop 1,000 LSB before the head track's start,
       and every one of their links times out while the lagging sector still
       sends.
     - R3, R4
   * - ``+test=stall``
     - ``pho_ready`` low for 40 us and for 60 us in a workload: the hits wait
       behind ``hit_ready`` and no photon is lost. Tracks sent behind the
       front are retired header-only or opened late, as the model predicts.
     - R2, R14
   * - ``+test=wrap``
     - Windows across 2^20, one of them around it. A window written into a
       sector whose front has passed its end closes at once with count 0: a
       full table with one window (B) ending at 10,000 and the rest at 30,000,
       then W from 15,000 to 18,000 and N from 20,000 to 26,000, while
       sector 0 jumps from 9,000 to 32,000. The other sectors follow 80
       cycles later and close B last, with hits at 12,000, then with the hit
       at 16,000 as the item that closes B, and then with that hit arriving
       after a quiet gap, and their hits at 16,000 must reach W. Sector 3
       stops while the others carry tracks 25,000 to 35,000 apart to 2^19 +
       80,000 past it, and no track is late or loses a photon. With sector 0
       alone live and a full table, sector 0's held hit frees the awaited
       entry, and the head opens on time with that hit. Tracks after a
       core reset at 700,000 and 300,000 are
       neither late nor held. A track 2^18 ahead of the front waits
       (``TRACK_LEVEL`` 1) and opens once the front comes near. A head track
       2^18 ahead holds sector 1's hits at the gate until sector 0 moves the
       global front. A full buffer of such tracks sets the full flag, and a
       core reset clears it. Two sections with every list slot taken and
       the oldest list open while the head H waits (see Release 1.8). Sector
       0's hits at H's start are held by the second hold rule and then by
       the third, and H keeps all 48 photons. Then sector 0 passes 24 hits
       into the oldest window, which ends after H's start, and H's list is
       late with ``TRACKS_LATE`` counting it.
     - R13, R16
   * - ``+test=latency``
     - One hit on the last link of each sector while the other seven already
       hold later items, with no backpressure, for the port-to-store bound
       that the sector RTL asserts. A full track buffer holds ``trk_ready``
       low with ``TRACK_LEVEL`` 1,024 and sets the full flag, which outlasts
       the drain and ``CONTROL`` bit 1 and is cleared by bit 0. The register
       map: every register, ERROR for other addresses and sizes, ignored
       writes to read-only registers, IDLE and unselected transfers,
       back-to-back transfers (core registers too), and accesses whose
       address phase waits while another slave holds ``ahb_ready`` low.
     - R5

R10, R11 and R12 concern hold at the SRAMs, port budgets and the floorplan.
They are checked on the layout, not by the bench.

Assertions and faults
---------------------

The sector RTL holds four assertions, which every bench run checks in all
four sectors. Cycles are counted from edge to edge.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - assertion
     - what it checks
   * - ``a_latency``
     - A hit that is never held is written into its SRAM 8 cycles after its
       port transfer.
   * - ``a_latency_bound``
     - Those 8 cycles lie within the hit path's bound of 10.
   * - ``a_held_latency``
     - A hit whose hold ends in its skid buffer, in a merge node of level 1
       or 2, or at the time gate is written 7, 6, 5 or 4 cycles after the
       edge that ends it, if it waits nowhere after that edge.
   * - ``a_held_latency_bound``
     - The 7 cycles from the skid buffer lie within the held hit's bound
       of 9.

``a_held_latency`` follows every item from each level where a hold can end,
with the pops that the merge rule and the time gate allow. After the release
it reads only the other input and the node above on the item's path, so an
item that a node keeps too long still fails it. Every level is reached. In a
copy with the match inverted, the ``latency`` run counted about 4,000 items
that climb freely from a skid buffer, 9,800 from level 1 and 12,500 from
level 2, and 12,500 that pass the gate, over the four sectors. The assertion
makes a run about 45% longer (0.84 s before and 1.23 s after for ``links``,
best of five). The 12 runs of each configuration took 14.5 to 16.8 s on a
loaded machine, within the 40 s that the sign-off command allows.

The sector's sign-off configurations plant one fault, ``held_hit_late``
(``tests/faults/held_hit_late.patch``). A merge node takes an input that has
had to wait three cycles after it could. A hit released from its skid buffer
then takes 10 cycles to its write, more than the bound of 9. A hit that is
never held never waits at a node input, so ``a_latency`` cannot see the
fault. The fault's command, ``make function-sector``, passes without the
patch and fails with it, naming ``a_held_latency``. Every run of the bench
failed through that assertion, at 7.52 ns in the fault check and at 6.66 ns
in a copy. In a copy whose runs went on past each failure, no other assertion
fired. Eleven of the 12 runs still ended in ``BENCH PASS``, and ``sectors``
failed later on a list header.

First transfer after reset
--------------------------

The register port takes an address phase at the first rising edge of
``ahb_clk`` after ``ahb_resetn`` rises (Interface, section Resets). The bench
plays a master that is released by the same reset. It releases ``ahb_resetn``
at a set time after a rising edge and drives a NONSEQ transfer at the same
instant, so that the transfer is sampled at the next edge. Each release is
made three ways:

* the register-port reset alone,
* the register-port reset inside a core reset, which ends after the transfer,
* both resets asserted together and released at the same instant.

For every way and release time the bench makes one write of ``LINK_TIMEOUT``
with a new value, reads it back with an ordinary read, and then makes one read
as the first transfer. The first read is of ``LINK_TIMEOUT`` (its reset value,
0x1000) after the reset alone, of ``ID`` after both resets, and of
``LINK_ENABLE`` or ``LISTS_SENT`` inside a core reset. ``LISTS_SENT`` must give
ERROR there, because the core is still in reset.

The interface requires the release within the input delay of ``ahb_resetn``,
10 ns after the rising edge. The two seeds share the release times:

.. list-table::
   :header-rows: 1

   * - run
     - release after the rising edge (ns)
   * - ``+seed=1``
     - 0.1, 2, 4, 6, 8, 10
   * - ``+seed=2``
     - 0.5, 1, 3, 5, 7, 9

The edge itself is left out. A simulator without delays orders an edge and a
release at the same instant arbitrarily. Every first transfer must see exactly
two wait states with ``ahb_readyout`` low and OKAY, as the interface gives, and
must then complete as
any other transfer does: OKAY with the expected read data, or the two cycles
of ERROR. The write must be read back. The negative-edge checks of the
register port run through these resets as well, so ``ahb_readyout`` must stay
high and OKAY while ``ahb_resetn`` is low. A copy of the register port that
holds ``ahb_readyout`` low for the whole reset fails both runs at their first
register-port reset (``register port in reset with readyout 0 resp 0``).

On the RTL before the register port took the first address phase (commit
``2c8da6e``), both runs fail at the first write. The write completes at once
with OKAY, and the value is lost:

.. code-block:: text

   BENCH FAIL first_write ahb at 0.1 ns, register 008: 0 wait states before
   the data phase, expected 1 or 2
   BENCH FAIL register 008: read 00000400, expected 00000111

The second line comes from a copy of the bench that goes on after the first
failure, in which the check still allowed one wait state. The register port's
release then moved to a flop one cycle after its synchronized reset, so that
no output depends on ``ahb_resetn`` through logic, and the check was held to
the two wait states that this gives. Every first transfer of both runs now
sees two (``signoff run --only design,bench`` on commit ``47c2c3b``).

Timeout default and full flag
-----------------------------

The ``ID`` value, the reset value of ``LINK_TIMEOUT`` and the full flag of
``TRACK_LEVEL`` (Interface, section Register port) are tested in existing
runs, since the design check allows twelve runs and the bench has twelve.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - what the ports show
     - run
   * - ``ID`` read at the start, in the register map, during a core reset
       and as the first transfer after both resets
     - 0x7A50_0107
     - ``workload``, ``latency``, ``resets``
   * - ``LINK_TIMEOUT`` read after ``ahb_resetn`` alone and after both
       resets, and as the first transfer after ``ahb_resetn``
     - 4096 after each, and the written value (3,000, 2,500, the first
       transfer writes) otherwise
     - ``resets`` (both seeds), ``workload``
   * - one link sends three hits 1,600 cycles apart while the other links of
       its sector hold later markers, after ``ahb_resetn`` alone (link 13 or
       22) and after both resets (link 5 or 30), with no write of
       ``LINK_TIMEOUT`` since
     - the link is not in ``LINK_SILENT``, ``SECTOR_DROPPED`` does not move
       and all three hits are in the list. Under 1024 the link goes silent
       and its later hits are dropped
     - ``resets`` (both seeds)
   * - ``TRACK_LEVEL`` read before the track buffer fills, at 1,024 tracks,
       and after the buffer has drained
     - 0, then 0x8000_0400, then 0x8000_0000
     - ``latency``
   * - ``CONTROL`` bit 0 written while the buffer stays full, with a read of
       ``TRACK_LEVEL`` back to back (its address phase in the write's data
       phase)
     - 0x8000_0400. The snapshot is taken in the cycle after the clear, so
       a flag that the clear wins over shows as 0x0000_0400
     - ``latency``
   * - ``CONTROL`` bit 1 alone after the drain, then bit 0
     - 0x8000_0000, then 0
     - ``latency``
   * - a full buffer of tracks 2^18 ahead of the front, then a core reset
     - 0x8000_0400 before the reset, 0 after it
     - ``wrap``

The bench command ``write_read`` makes a write and a read back to back and
checks the read data. A ``CONTROL`` write takes no wait state, so the command
request and the snapshot request leave the register clock domain at the same
edge.

No mutant of the sign-off command's draw lies on the RTL lines of these
changes (the ``ID`` constant, the two reset values of ``LINK_TIMEOUT`` and
``full_seen``), so we made our own, applied each to the RTL of release 1.1 in
a scratch copy and ran the bench check once for each. None of them is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - change
     - first failure
     - runs that fail
   * - ``ID`` of 1.0 (0x7A50_0100), on 1.1 the same as bit 0 stuck at 0
     - ``ID`` read 7a500100 at core cycle 50
     - ``workload``, both ``resets``, ``latency``
   * - ``LINK_TIMEOUT_RESET`` of 1024 in the package
     - ``LINK_TIMEOUT`` read 00000400
     - ``workload``, both ``resets``
   * - 1024 in the AHB register only
     - ``LINK_TIMEOUT`` read 00000400
     - ``workload``, both ``resets``
   * - 1024 in the core register only
     - none
     - none (see Not checked)
   * - the core takes 1024 whenever 4096 is sent, so every read shows 4096
     - a list of the gap case with 1 photon instead of 3
     - both ``resets``
   * - ``full_seen`` stuck at 0
     - ``TRACK_LEVEL`` read 00000400 at 1,024 tracks
     - ``latency``, ``wrap``
   * - the flag without its hold (the level's bit 10 only)
     - ``TRACK_LEVEL`` read 00000000 after the drain
     - ``latency``
   * - the clear wins over the set
     - ``TRACK_LEVEL`` read 00000400 right after the ``CONTROL`` write
     - ``latency``
   * - ``CONTROL`` bit 1 clears the flag too
     - ``TRACK_LEVEL`` read 00000000 after bit 1
     - ``latency``
   * - the flag keeps its value through a core reset
     - ``TRACK_LEVEL`` read 80000000 after the core reset
     - ``wrap``, ``resets`` seed 2

Random start state
------------------

The two ``resets`` runs start from a random value in every register and
memory word of the RTL, the SRAM models included. The sign-off command
builds the bench with Verilator and ``--x-initial unique``, which leaves
initial values to run-time options. The runs therefore add
``+verilator+rand+reset+2`` (random values) and ``+verilator+seed+N``, with
N the run's own seed, to their plusargs. The bench's own variables are all set
before use, and the ``resets`` runs also pass from all ones
(``+verilator+rand+reset+1``) and from a third seed.

A probe that printed register and SRAM contents before the first clock edge
showed zeros without these options, and values that changed with the seed
with them:

.. list-table::
   :header-rows: 1

   * - options
     - ``phase_word`` of the register port
     - word 5 of one photon-store SRAM
   * - none (sign-off's own ``+verilator+seed+1``)
     - 00
     - 00000000
   * - ``+verilator+seed+1 +verilator+rand+reset+2``
     - 28
     - a5455c21
   * - ``+verilator+seed+2 +verilator+rand+reset+2``
     - 17
     - c6589694

The probe was removed. The gate-level simulation of the sign-off command
puts its own start options after the plusargs, so its three random starts and
its start from all ones still apply to these runs. Its mutant runs put theirs
first, so there these two runs start from the random state of their own seed.

Results
-------

We ran the sign-off command's function checks of both levels on the RTL of
release 1.0, without its gate-level simulation
(``signoff run -j 4 signoff/tas_top.toml --only
lock,design,bench,coverage,mutants``, and the same for
``signoff/tas_sector.toml``). The sector's bench is this bench, run through
the top.

.. list-table::
   :header-rows: 1

   * - check
     - ``tas_top``
     - ``tas_sector``
   * - design
     - 14 of 14 items passed
     - 14 of 14 items passed
   * - bench
     - 16 of 16 items passed
     - 15 of 15 items passed
   * - coverage
     - 99.81% of lines, 99.18% of branches
     - 100% of lines, 97.33% of branches
   * - mutants, all modules
     - 29 of 30 caught, one set aside by rule. Mutant 9 survives.
     - 30 of 30 caught (26 of 30 before these cases)
   * - mutants, control logic
     - 20 of 20 caught
     - 19 of 20 caught, one proved equivalent. Mutant 109 survives.
   * - lock
     - not applicable in a working copy
     - not applicable

The 12 runs take 8.5 s in all, against 8.0 s for the runs before the idle
sector and silent link cases, both timed one after the other on the same
machine. The ``links`` run grew from 171 us to 220 us of simulated time and
``sectors`` from 62 us to 74 us. The top's draw did not move, and its
coverage is the same as before.

On the register port and registers of commit ``2c8da6e`` the bench failed
both ``resets`` runs and passed the other ten. That was not repeated with
the new cases. The gate-level simulation was not run.

The same checks of the top ran on the sources of release 1.1, which are those
of 1.2 with ``ID`` 0x7A50_0101, each with an out folder of its own under
``build/``. The whole sign-off run of 1.1 in run r12 repeated the bench,
coverage and mutant checks with the same results.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - folder
   * - design, bench, coverage
     - 14 of 14, 16 of 16, 3 of 3 items passed. 9.8 s of simulation for the
       12 runs
     - ``build/function_11``
   * - mutants, all modules
     - 29 of 30 caught, one set aside by rule. Mutant 9 (the event counter's
       clock-gate enable) survives, as in 1.0
     - ``build/mutants_11``
   * - mutants, control logic
     - 20 of 20 caught
     - ``build/mutants_11``

The whole sign-off runs of release 1.2 in run r13 ran the bench, coverage,
mutant and gate-level checks of both levels on its RTL and netlists, with the
mutant draw on the new RTL. Both benches passed every run (16 of 16 and 15 of
15 items), and the gate-level simulation 24 of 24 on each level. Coverage is
99.81% of lines and 99.19% of branches at the top, 100% and 97.33% in the
sector. The top's draw caught 29 of 30, one set aside by rule, and 20 of 20
in control logic, with mutant 9 surviving; the sector's caught 30 of 30 and
19 of 20, with mutant 109 surviving, as in 1.0. No mutant of the draw falls on
the lines that carry the 1.1 function. The model's pytest cases pass
(``python3 -m pytest -q model``, 36 passed).

Release 1.3
-----------

The bench and the cases are frozen for release 1.3 as they stood at commit
``a89e274``, and ``tb/`` and ``tests/cases/`` do not change in it. The RTL
changes only in ``tas_event_counter``, whose one-bit counters now add a
constant 1 (Specification, section Release 1.3).

The bench takes ``core_clk``'s period from ``+period_ns``, which the sign-off
command sets from the design description's first clock. The 150 MHz
configurations read their own design descriptions
(``designs/tas_top_150.json`` and ``designs/tas_sector_150.json``, written by
``scripts/grade_designs.py``), which differ from the 133 MHz ones only in
``core_clk``'s period, so the same runs, plusargs and time limits run at
6.66 ns there and at 7.52 ns in the 133 MHz configurations. Results at both
periods are in run r15.

The frozen bench has these weaknesses at 6.66 ns. The first is mended for
every later release (section Bench after release 1.3).

* Its power-up reset holds ``ahb_resetn`` low for 12 core periods
  (``#(core_period * 12.0)`` before ``ahb_resetn`` rises, in the initial
  block of ``tas_tb``). That is 90.24 ns at 7.52 ns but 79.92 ns at 6.66 ns,
  80 ps under the minimum of 4 ``ahb_clk`` cycles (80 ns). With the register
  clock's phase of seeds 1 and 2 it still spans four rising edges of
  ``ahb_clk``. The power-up core reset, 12.43 periods, stays above its
  minimum.
* The ``resets`` runs hold the core reset for its minimum of 8 cycles, which
  is 53.28 ns at 6.66 ns. They show that the transfers recover at that length
  and at the phases that the seeds give, but the simulator has no
  metastability, so they cannot show an ``ahb_clk`` edge lost in a
  synchronizer's window. The minimum rests on the derivation in the
  Specification, section Resets.

Mutant 9 (section Mutants that no test can catch) survived because a counter
without a step added 0. A one-bit counter of release 1.3 adds 1 whenever it
is clocked, so that argument no longer holds for it. In the draw of run r15
the ``overflow`` run catches it, and the top's draw is caught in full (30 of
30, control 20 of 20). The sector's draw is unchanged, with mutant 109
surviving (19 of 20 control). Every bench run passes at 6.66 ns in the
150 MHz configurations and at 7.52 ns in the others, gate-level runs
included.

Bench after release 1.3
-----------------------

The bench and the cases are no longer frozen. Two weaknesses of the frozen
bench at 6.66 ns are mended, for every release that takes this bench.

Register-port resets
~~~~~~~~~~~~~~~~~~~~

The power-up reset held ``ahb_resetn`` low for 12 core periods, which is
79.92 ns at 6.66 ns, under the minimum of 4 ``ahb_clk`` cycles (80 ns). It is
now timed in register-clock periods and lasts 90 ns (4.5 ``ahb_clk``
periods) at any ``+period_ns``. The core reset still ends after it, 0.43 core
periods later, and never before 12.43 core periods. That gives 93.47 ns at
7.52 ns, as before, and 92.86 ns (13.94 periods) at 6.66 ns.

We measured every reset that the bench drives with a probe in a copy of the
bench, at both periods and both seeds of ``resets``. The first transfer after
both resets fell short as well. Both resets were asserted together at a
core-clock phase, and ``ahb_resetn`` was released after the fourth rising edge
of ``ahb_clk``, which can come just over 60 ns later. In 42 of the 48 such
releases it was low for less than 80 ns, the shortest 60.48 ns at 6.66 ns.
That reset is now held for 80 ns and released after the next rising edge, at
the same phase as before.

.. list-table::
   :header-rows: 1

   * - reset
     - low time, before
     - low time, now
   * - power-up ``ahb_resetn``
     - 90.24 ns at 7.52 ns, 79.92 ns at 6.66 ns
     - 90 ns
   * - power-up ``core_rst_n``
     - 12.43 periods
     - 12.43 periods at 7.52 ns, 13.94 at 6.66 ns
   * - ``ahb_reset 4``, ``both_reset 8 4``
     - 80 ns, and 8 core periods
     - unchanged
   * - ``core_reset 8``, ``core_reset_end``
     - 8 core periods
     - unchanged
   * - first transfer, register port alone or inside a core reset
     - 80.0 to 89.9 ns
     - unchanged
   * - first transfer, both resets
     - 60.48 to 86.77 ns
     - 81.70 to 104.61 ns

The power-up release and the ``ahb_reset`` command still release
``ahb_resetn`` at any phase of ``ahb_clk``, not within its input delay.

R34 in the ``resets`` runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

No run showed a link going silent under the default timeout, since every run
that silences a link first writes ``LINK_TIMEOUT`` (300, 250 or 600 cycles).
Both ``resets`` runs now carry both halves of R34, after the gap case that
follows both resets, with no write of ``LINK_TIMEOUT`` since those resets.
Gaps and timeouts are given in core cycles, so the case is the same at both
periods.

.. list-table::
   :header-rows: 1

   * - half
     - stimulus
     - what the ports show
   * - silent under the default
     - ``LINK_TIMEOUT`` read 4096. Link 19 (seed 1) or 10 (seed 2) sends
       three hits, 2,460 and then 4,505 cycles apart (4,505 cycles are
       30.0 us at 6.66 ns and 33.9 us at 7.52 ns), while the other links of
       its sector hold later items
     - the link's bit in ``LINK_SILENT``, ``SECTOR_DROPPED`` up by 1, and
       the window's list holds 2 photons
   * - live under a written timeout
     - ``LINK_TIMEOUT`` written to 8,000 (53.3 us at 6.66 ns) and read
       back, then the same stimulus on the same link
     - ``LINK_SILENT`` 0, ``SECTOR_DROPPED`` unchanged, and all three hits
       in the list

The first gap bounds the default from below. It is about the longest that the
generator's margin of 60% leaves under 4096 cycles: the model's idle time
reaches 2,451 cycles (59.8%) in its slowest timing variant. The idle time
under 8,000 is 56%.

Every other link of the link's sector queues eight markers. In the RTL a
link whose items have all moved on into the merge tree counts as empty, and
with a single marker three of those links went silent with the slow link.
The links of the other sectors send a marker every 1,000 cycles until about
1,000 cycles after the third hit, so ``LINK_SILENT`` is read about 5,700
cycles after the second hit. The generator stops unless the model predicts
the silent link and one dropped item in the first half, and no silent link
and no dropped item in the second.

The new halves fail the two ``resets`` runs, and only those, on these changes
made in copies of the repository:

.. list-table::
   :header-rows: 1

   * - change
     - first failure
   * - the core takes 8192 whenever 4096 is sent (the register reads 4096)
     - a list header with 2 photons, expected 1 (two-hit stimulus)
   * - the core caps its timeout at 4096
     - a list header with 1 photon, expected 2 (two-hit stimulus)
   * - the core silences a link after 2,048 cycles while ``LINK_TIMEOUT``
       holds 4096
     - a list header with 1 photon, expected 2
   * - the model's core timing out after 8192 cycles under the default
     - the generator stops at the silent half
   * - the silent half's ``LINK_SILENT`` expected as 0
     - ``register 014: read 00080000, expected 00000000`` (two-hit stimulus)

A sweep of the core's default over N cycles (``tas_skid`` changed in copies,
both ``resets`` runs at both periods) shows what the runs resolve. Values
between the rows fail one seed only.

.. list-table::
   :header-rows: 1

   * - the core silences under the default after N cycles
     - two-hit stimulus
     - three-hit stimulus
   * - fails every run
     - N up to 2,547
     - N up to 2,818
   * - passes every run
     - 2,550 to 4,495
     - 2,821 to 4,501
   * - fails every run
     - from 4,502
     - from 4,502

A core whose default acts anywhere from 2,821 to 4,501 cycles still passes,
although the Interface's own figures (about 3,990 cycles for 30 us at
7.52 ns, 4,054 for 27 us at 6.66 ns) lie in that span. The 60% margin caps
the live side and the 4,505-cycle gap sets the silent side. The ``links``
run now resolves the compare to the cycle (section Regression of release
1.5).

The first two RTL changes passed all 12 runs of the bench before the two-hit
stimulus. The ``ID`` register, the model and the other ten cases are
unchanged.

Results
~~~~~~~

The model's tests pass (36 passed). The function checks passed at both
periods: design 14 of 14, bench 16 of 16 (top) and 15 of 15 (sector), and
coverage 3 of 3 at the top. The top's draw caught 30 of 30, one set aside
by rule, and 20 of 20 in control logic.

The ``resets`` runs grew from 157 us to 284 us of simulated time at 7.52 ns
(about 20,870 to 37,807 cycles) and from 143 us to 256 us at 6.66 ns (38,445
cycles). The other runs keep their cycles. Run times are the simulator's wall
times of the 12 runs, taken while other jobs shared the machine, so single
runs vary by up to 40% between runs of the same case:

.. list-table::
   :header-rows: 1

   * - configuration
     - 12 runs, release 1.3's bench
     - 12 runs, this bench
   * - ``tas_top`` (7.52 ns)
     - 7.0 s
     - 7.8 s
   * - ``tas_top_150`` (6.66 ns)
     - 5.8 s
     - 6.8 s
   * - ``tas_sector`` (7.52 ns)
     - 5.3 s
     - 8.0 s

Every configuration stays well under the 40 s that the sign-off command
allows. The gate-level runs of this bench are part of the whole sign-off runs
of release 1.4 (run r17).

Not checked
-----------

* The release of ``ahb_resetn`` exactly at a rising edge of ``ahb_clk``, and
  a first transfer with two wait states, which no run gives.
* The cycles that the Interface's Timeout section leaves open: a count that
  starts late because the last item waited in the skid buffer, and the first
  cycle from which an item on a link that has just gone silent is dropped.
* ``scan_out``, which has no function in functional mode.
* Cycle timing that the Interface leaves open: when a configuration write
  takes effect, when ``hit_ready`` rises after a reset beyond its first 3
  cycles, and how many wait states a read takes. A read of a core register in
  the first register-clock cycle after a core reset may return ERROR or the
  value.
* A counter increment meeting its clear in one cycle. Counters are cleared and
  read only when traffic has stopped, and none reaches 2^32.
* Items on a waiting or silent link close to the merge front, and tracks
  close to late. The stimulus keeps away from both.
* A sector revived after the others have moved 2^19 LSB or more past its
  last item. Its merge front is then too far behind to compare, and the
  Interface gives no outcome.
* The 16-cycle track lead is kept for every item that can reach the time
  gate. Items on a disabled link may come sooner after a track whose start
  they pass, since they are dropped at the port.
* Throughput appears only in the ``FIGURE`` lines. No run fails on a lower
  rate, so a change that only slows the design is not caught by the bench.
* The core's own reset value of ``LINK_TIMEOUT``, which no port shows. The
  core holds it during a core reset and replaces it in the cycle that it
  takes the configuration that the AHB side sends, which is also the cycle
  from which ``hit_ready`` and ``trk_ready`` may rise. No link can therefore
  idle under it.
* ``ahb_resetn`` leaving the full flag as it is, which only the model's
  pytest case checks.

Mutants of the sector
---------------------

The sector's mutants are drawn from ``tas_sector`` and simulated through this
bench, with all four copies mutated. Before the cases below were added, five
of its draw survived. Four changed what an idle sector or a silent link does
in a situation that no run reached, and we added stimulus for each from the
Interface:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what the ports show
     - run
   * - 7
     - the time gate's idle input inverted, so an idle sector's merge front
       stays at its last item
     - markers sent by a sector enabled again, behind the global front, are
       merged instead of dropped (``SECTOR_DROPPED[1]`` too low)
     - ``sectors``
   * - 13
     - a window written into an idle sector is not closed at once (one table
       entry)
     - the window keeps the sector's later hits, so its list has too many
       photons
     - ``sectors``
   * - 25
     - bit 16 of an idle sector's front stuck at 1
     - a window open when the sector fell idle closes before the global front
       has passed its end, and loses the sector's later photons
     - ``sectors``
   * - 17
     - a silent link keeps its silent state when it is disabled
     - a silent link disabled in the cycle that takes its first new item goes
       live while disabled and holds its sector's merge for as long as it
       stays disabled, so no list closes and the watchdog fires
     - ``links``

Mutant 13 acts on one table entry only. The Interface does not say which
entry a window takes, so the second idle round writes a window into every
entry. Mutant 17 needs the first item in exactly the cycle that the disable
acts, which the Interface leaves open. Link 3 of each sector therefore starts
0 to 15 cycles after the write, in four rounds of four sectors, and with the
bench's register-clock phase the mutant shows at 7 cycles. The markers merged
before the disable and dropped after it lie in no window, and the counters are
cleared once the rounds are done.

Mutant 7 also showed a gap in the model. It kept an idle sector's merge front
at the sector's last item, while the Interface has it follow the global front.
The model now follows the global front, and the pytest case
``test_idle_sector_merge_front_follows_global_front`` checks it (on the old
model it fails with no item dropped). No earlier case changed with the fix.

Mutants that no test can catch
------------------------------

* The clock-gate enable of an event counter (``tas_event_counter``) stuck
  at 1 (mutant 9 of the top's draw), up to release 1.2. In a cycle with no
  step and no clear the counter loaded its own value plus 0, so a clock that
  is never gated changed no register and no port. From release 1.3 a one-bit
  counter adds a constant 1, so the mutant miscounts and the ``overflow`` run
  catches it (section Release 1.3).
* Bit 1 of the silence count of link 7 of a sector stuck at 0 where the count
  holds at its top (mutant 109 of the sector's draw before release 1.5, whose
  RTL changed the count). The count holds only
  once it has reached 65,535. That needs a live link with nothing buffered
  for 65,535 cycles under a ``LINK_TIMEOUT`` of 0, since any timeout from 1
  to 65,535 makes the link silent first. The mutant count then runs 65,533,
  65,534, 65,535 instead of holding. A timeout written after that makes the
  link silent at once in both designs for every value up to 65,534. For
  65,535 the mutant can go silent one cycle later, which is what a
  configuration write that takes effect one cycle later does, and the
  Interface leaves that cycle open. An item taken in that cycle is merged in
  either case, because a live link with an empty skid buffer holds the merge,
  so the merge front has not passed the link's last item.

We ran that situation once on the mutant bench of the sign-off command, with
a case that is not kept: link 31 idle for 70,000 cycles under a timeout of 0,
then a timeout of 65,535 and a poll of ``LINK_SILENT``. The design and mutant
109 both pass. The case would add about 6 s to the runs and catch nothing, so
mutant 109 stays a survivor. The branch where the count holds
(``rtl/tas_skid.sv``, line 90) is one of the two branches of the sector that
the runs do not reach. The other is the test bypass of the reset
synchronizer.

We tried a checker of our own in a bench file, bound to the kit's clock-gate
cell (``sg13g2_slgcp_1``), which fails a run when the gate of a counter in
``u_counter_bank`` never closes. The mutant netlist of the sign-off command is
flat, with only the SRAM macros and the clock-gate cells kept as instances, so
a checker bound to ``tas_event_counter`` or ``tas_clock_gate`` would see
nothing there, while one bound to the cell does. In a copy of the repository
the checker was present in every mutant run and caught mutant 9 (``caught,
test=overflow``, 30 of 30 and 20 of 20 in all). All runs passed with no
mutant. The design check of the sign-off command refuses any ``bind`` in a
bench file, however:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design:
   tb/tas_tb_gate_check.sv:42 bind sg13g2_slgcp_1

The bench may see only the ports, and an assertion in the RTL is no way out
either. The RTL of each release is frozen, and the mutants are drawn from the RTL as Yosys
reads it, without assertions. So mutant 9 stayed a survivor up to release
1.2, and the checker is not part of the bench.

Regression of release 1.5
-------------------------

Release 1.5's RTL, constraints and layouts are unchanged here. Only the
bench's cases, the generator, the model and the documents changed. The
sector's draw of release 1.5 (run r20, the same in run r21) left three
mutants alive, plus a control copy of one of them, and the ``LINK_TIMEOUT``
boundary was resolved only to a span of cycles. Every new stimulus went into
a run that the four design descriptions already list, so the bench keeps its
twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 10 34 36 20

   * - mutant
     - change
     - what the ports show now
     - run
   * - 1
     - bit 0 of the saturation term of link 7's silence count stuck at 1, so
       the count runs 1, 3, 5 and reaches 4096 after 2,049 idle cycles
     - every link idles 2,300 cycles under the default and ``LINK_SILENT``
       reads 0x8080_8080 instead of 0
     - ``links``
   * - 3
     - slot 3's count cleared by a window write to slot 1 and not by its
       own (bit 1 of the compared slot number inverted)
     - the list of slot 3, open across slot 1's write, has 12 photons
       instead of 28
     - ``overflow``
   * - 18, 97
     - link 5's (18) or link 7's (97) waiting state lost at any state
       change that is not a move to live
     - a waiting link that drops an older item is neither waiting nor live
       afterwards, so the merge passes it and its next hit is dropped (list
       header mismatch)
     - ``links``

Mutant 1 changes one bit of the term that holds the count at its ceiling,
not the ceiling alone. The idle stretch lies between the mutant's 2,049
cycles and the margin of 60% of 4096 that the generator allows a live link,
and all links of a sector idle together, so the merge moves nothing and only
``LINK_SILENT`` shows the early silence.

For mutant 3 the RTL gives each release the slot that follows its release
count since the last core reset, modulo 16, and retired tracks take a slot
without writing a window. Retired tracks bring the count round to slot 3,
whose window is opened with four photons in each sector, and the 13 releases
after it retire behind the front, so slot 1 opens a window while slot 3's is
still open in every sector. Three more photons in each sector then reach slot
3, held at the time gate until slot 1's window is written. In a second
rotation slot 3 takes a list of 12 photons, slot 1's release is retired, and
slot 3 then takes 8 photons. The model keeps no slot numbers, so the generator
stops if its release count puts any of these tracks in another slot. In a
copy in which slot 3's first window closes before slot 1's write, the second
rotation alone fails the mutant (20 photons instead of 8). The copy is not
kept.

Mutants 18 and 97 act only on a waiting link, since a live link approves
every buffered item and never goes live again while it is live. The ``links``
run had this case for link 3 alone. Each link number of every sector is now
disabled with an empty skid buffer, enabled again, and sent a marker older
than the merge front, one equal to it, and a hit 40 cycles after the other
links have sent later items.

Timeout boundary
~~~~~~~~~~~~~~~~

The Interface now states the boundary from the port transfer of a link's
last item (section Timeout): N - 1 idle cycles keep a link live under
``LINK_TIMEOUT`` N, and N idle cycles make it silent, when the other links of
its sector hold later items and the time gate holds nothing. The model's
reference timing takes the same latency, which the pytest case
``test_timeout_boundary_from_the_last_transfer`` checks at 4096 and 1500
cycles. On a model that times out one cycle later the case fails at both.

The ``links`` run sends both items of the pair on link number 7 of every
sector under the default of 4096 and on link number 2 under a written 1500,
at both periods. The second item is never older than what the sector merges
meanwhile, so no item is dropped, and each half is judged by its reads of
``LINK_SILENT`` and ``SECTOR_DROPPED``. Each half is named in the generator
as a timeout boundary, and its links are exempt from the 60% margin and from
the agreement of the timing variants, whose stalls move the transfers by a
cycle or more. The variants must still agree on the rest of the run.

Copies of the repository in which the skid buffer's compare acts one cycle
early (``empty_next + 1 >= LINK_TIMEOUT``) or one cycle late
(``empty_next > LINK_TIMEOUT``) fail the ``links`` run at 6.66 ns and at
7.52 ns:

.. list-table::
   :header-rows: 1

   * - copy
     - first failure, default 4096
     - first failure with only the written 1500
   * - one cycle early
     - ``register 014: read 80808080, expected 00000000``
     - ``register 014: read 04040404, expected 00000000``
   * - one cycle late
     - ``register 014: read 00000000, expected 80808080``
     - ``register 014: read 00000000, expected 04040404``

The second column comes from copies whose ``links`` case was generated
without the default pair and the idle stretch. The span of 2,821 to 4,501
cycles that section Bench after release 1.3 gives is therefore closed. The
core's reset value of its own copy of ``LINK_TIMEOUT`` is still visible at no
port, since the copy is loaded from the register port on the edge that makes
the core hold its configuration, before any link counts.

Idle stretch with silent links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``links`` run marks a stretch of 1,500 cycles in which every link is
enabled and silent past a timeout of 300 and nothing moves on the ports. The
bench prints its ends as ``FIGURE silent_from_ns`` and ``silent_to_ns``,
which the idle power configurations name as their window.

Results
~~~~~~~

We ran the sign-off command's function checks of all four configurations on
commit ``6703977`` (``signoff run -j 4 CONFIG --only
design,bench,coverage,mutants``). The draws are the same as in run r21.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, all and control
     - coverage, lines and branches
     - 12 runs, before and after
   * - ``tas_sector_150`` (6.66 ns)
     - 30 of 30 and 20 of 20 (27 and 19 before)
     - 100% and 98.6%, as before
     - 15.4 s, 21.1 s
   * - ``tas_sector`` (7.52 ns)
     - 30 of 30 and 20 of 20 (27 and 19 before)
     - 100% and 98.6%, as before
     - 14.5 s, 19.7 s
   * - ``tas_top_150`` (6.66 ns)
     - 30 of 30 and 20 of 20, as before
     - 99.8% and 99.5%, as before
     - 15.3 s, 17.4 s
   * - ``tas_top`` (7.52 ns)
     - 30 of 30 and 20 of 20, as before
     - 99.8% and 99.5%, as before
     - 14.9 s, 19.5 s

Run times are the simulator's wall times of the 12 runs in those checks and
in run r21, taken while other jobs shared the machine. The ``links`` run grew
from 37,943 to 62,417 model cycles and ``overflow`` from 2,367 to 3,419. The
other ten cases are unchanged. Run r22, one ``make signoff`` from a clean
checkout of ``54007a5``, repeated these checks with the gate-level runs in the
whole sign-off runs of all four configurations, with the same results. Its
sign-off bench took 32.4 s (6.66 ns) and 31.7 s (7.52 ns) of the 40 s while
other jobs shared the machine, and the same binaries took about 20 s at
either period on a quiet one.

Release 1.7
-----------

Release 1.6 fails five cases at its ports, and release 1.7 repairs them with
a new mask set and ``ID`` 0x7A50_0107. The rules that replace the old ones are
given in the Interface and the Specification. Four faults show at the ports
and are tested by the bench, each in a run that the design descriptions
already list, so the bench keeps its twelve runs. The fifth shows only inside
the configuration transfer, so it has a unit bench of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - fault
     - run and section
     - what release 1.6 shows
   * - a rejoining item merged behind later items
     - ``links``, three rounds of a silent or waiting link
     - 32 photons in the round's list where 28 are expected: the rejoining
       hit is merged in every sector
   * - the head track that waits for the 2^18 rule holds no sector
     - ``wrap``, last section, and the stopped-sector section
     - ``SECTOR_UNASSIGNED[1]`` reads 32 instead of 0, and with a stopped
       sector the other sectors' hits are never all taken (watchdog)
   * - windows written into an idle sector close there at once
     - ``sectors``, both idle sections and six windows written while sector
       1 is idle
     - 24 photons instead of 32 in each of the six lists, and sector 1's
       hits in the earlier idle sections unassigned
   * - the sector that frees the head's entry last is held by no rule
     - ``wrap``, table-full section, three rounds
     - 27 photons in the first long window instead of 24, and in the second
       and third rounds ``TRACKS_LATE`` 1 instead of 0
   * - the bundle reloads during an AHB-only reset
     - ``make config-transfer``
     - all 12 groups fail

The runs stop at their first failure, which on release 1.6 is the ``ID`` read
in ``workload``, ``resets`` and ``latency``, the first rejoining round in
``links``, the first idle section in ``sectors`` and the first table-full
round in ``wrap``. Each new section also failed on its own, at 7.52 and
6.66 ns and in the top and sector configurations, in a scratch case that runs
it alone after the same set-up.

Rejoining link
~~~~~~~~~~~~~~

A silent or waiting link's item is dropped when it is older than any item
that has entered the merge tree. The model counts an item as in the merge from
its port transfer, while the RTL counts it once it leaves its skid buffer, so
the stimulus must make the tree's contents certain. In each round one link of
every sector (the holding link) sends a marker and then nothing, so that it
holds the merge once its marker has left the tree, and every other link sends
a later hit. The root can pass the marker only against a later hit in the
other half of the tree, so those hits sit in every node off the holding
link's path. The chosen link then sends a hit between the marker and the later
hits:

.. list-table::
   :header-rows: 1

   * - round
     - chosen link
     - holding link
   * - 1
     - 0, silent under a timeout of 300
     - 7
   * - 2
     - 5, waiting
     - 1
   * - 3
     - 2, waiting
     - 3, on the chosen link's first-level node

In the third round the chosen hit's own path holds nothing, so a check against
the items ahead of it alone would merge it. A round must not start from the
settled markers of every link. Those can stay in the tree behind the link that
emptied first, and whether a later hit has then left its skid buffer depends
on the shape of the tree.

Waiting and last-closing sectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the 2^18 section sectors 2 and 3 are disabled, sector 0 sets the global
front and sector 1 stands 2^18 + 1,000 LSB ahead of it. Sector 1 sends 32 hits
into the waiting head track, which opens when sector 0 takes its first step
of 3,000, and all 32 must be in its list.

In the table-full section sectors 1 to 3 start 80 cycles after sector 0, far
beyond the pipeline's delay, so they close the first window (B) last in every
timing variant. In the first round their hits at 12,000 close B. In the second
they have none, so the hit at 16,000 is the first item past B's end and must
close B while it is held at the gate. In both, that hit reaches the gate right
behind a pass, so the settling count alone holds it. In the third round the
first link of each of these sectors sends 9,100 and then nothing for 300
cycles, while its other links already offer their hits at 16,000. The sector
stops on that link with its settling count run out, and the link's hit at
16,000 then meets a settled gate. It must first close B as the held closing
front and then wait for W. The hits at 16,000 go to W in all three rounds.

In the stopped-sector section sector 3 stops on a marker with all eight links
live at the default ``LINK_TIMEOUT``. Sectors 0 to 2 carry 21 tracks, 25,000
to 35,000 LSB apart, with one hit per link and track, up to 2^19 + 80,000 LSB
past the stopped front. The first track 2^18 ahead of that front waits and
holds sectors 0 to 2 at its start until sector 3 has gone idle. Its links
time out one after another, because each of them frees the merge for the
next, so the run moves nothing at the ports for about 17,000 cycles. All 21
lists must hold their 24 photons, with no track late and ``LINK_SILENT``
0xFF00_0000.

The one-live-sector section ends the run. Sectors 1 to 3 are disabled, link
0 stops on a marker at 1,001 and the other links of sector 0 wait at 3,300.
The table is then filled with B (1,500 to 2,000) and eleven windows from 4,000
to 5,000, and W (3,000 to 3,500) waits for B's entry. Link 0's hit at 3,100 is
the first item after B's end. It closes B in sector 0 as the held closing
front, the idle sectors close B on the closing global front that follows it,
and W opens. Both hits of link 0 must be in W's list, with ``TRACKS_LATE``
and ``SECTOR_UNASSIGNED[0]`` unchanged, since the global front stays at 1,001
until the hit passes.

The model's settling hold adds one cycle of the store stage to every pass.
The reference timing has no latencies, and without that cycle an item right
behind a pass would never wait, so the held hit of the second round would pass
at once and open W late, unlike in every timing variant.

Outcomes changed by the rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the new sections, the expected outcome of existing stimulus changed in
two places, both through the rules:

* ``sectors``: sector 1's hits in the windows written while it was idle are
  stored (``SECTOR_ASSIGNED[1]`` 0x36A and 0x3B5 become 0x39F and 0x426,
  ``PHOTONS_SENT`` 0xF10 becomes 0xF81).
* ``workload``, ``resets``, ``latency``: ``ID`` reads 0x7A50_0107.

The ``resets`` runs changed their stimulus. A link enabled again after a
register-port reset first sends a marker at the settled front, and the bench
syncs on it before the traffic, because its first item otherwise raced the
other links' later items into the merge tree (one timing variant dropped 0x14
items in sector 3, the reference 0x11). Those links' ``LINK_HITS`` read one
more.

Amended rules
~~~~~~~~~~~~~

After the first RTL pass two rules were made stricter. An item at or after a
waiting head's start also waits until the sector's closing front has taken
it, and the second and third hold rules also apply to a head that waits for
the 2^18 rule. The third table-full round tests the first of these, and the
stopped-sector section tests the 2^18 rule as a whole.

We ran the bench check of all four configurations on the RTL before the
amendment and on release 1.6's, each in a scratch copy of this tree, and
again on each with a ``wrap`` run that holds only the new stimulus. The
results are below, and all four configurations give the same lines.

.. list-table::
   :header-rows: 1

   * - RTL
     - stimulus
     - first failure in ``wrap``
   * - before the first amendment
     - all cases
     - third round, header of the first long window with count 3 instead of
       0 (the hits at 16,000 of links 8, 16 and 24)
   * - before the first amendment
     - third round alone
     - the same header, count 3 instead of 0
   * - release 1.6
     - third round alone
     - ``TRACKS_LATE`` 1 instead of 0 after the round's hits
   * - release 1.6
     - stopped-sector section alone
     - watchdog, 40,000 cycles without a transfer, while the bench waits for
       the section's hits to be taken

On the RTL before the first amendment every other run passes, and so does the
stopped-sector section alone (``tas_top``), since that RTL already holds the
other sectors for a far head. On release 1.6 the whole bench stops in
``wrap`` at the first table-full round, as before.

Idle sectors on the closing front
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second amendment makes idle sectors follow the closing global front
instead of the global front. Without it the one-live-sector section stops
the chip. Sector 0's held hit closes B in sector 0, the second hold rule then
holds the hit because the idle sectors still hold B, and the idle sectors
closed only on the global front, which the held hit does not move. The model
without the rule stops in the same state, so the section could only be
written once the model had the rule.

We ran the bench check of all four configurations on the RTL before this
amendment (commit ``c4309f5``) and on release 1.6's, in
scratch copies of this tree, with all cases and with a ``wrap`` run that
holds only the one-live-sector section. All four configurations give the
same lines.

.. list-table::
   :header-rows: 1

   * - RTL
     - stimulus
     - first failure in ``wrap``
   * - before the second amendment
     - all cases
     - watchdog, 40,000 cycles without a transfer, after the last beat
       before the section (2,797 of 2,811 beats taken)
   * - before the second amendment
     - section alone
     - cycle limit, with none of the section's 14 beats taken
   * - release 1.6
     - section alone
     - W's header with count 0 and the late flag, where count 2 and no
       late flag are expected (the hit at 3,100 passed unassigned)

On the RTL before this amendment every other run passes.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``tests/config/config_transfer_tb.sv`` drives ``tas_config_transfer`` alone
(``make config-transfer``). It runs ``ahb_clk`` at 20 ns and ``core_clk`` at
7.52 and 6.66 ns, restarted for every trial with a phase from 0.013 ns up to
the period in steps of 0.1 ns (76 and 67 phases). Each trial resets both sides,
waits until the core holds the reset configuration, writes ``LINK_ENABLE``
0x0000_00FF and ``LINK_TIMEOUT`` 100, and asserts ``ahb_resetn`` at one of six
times after the launch edge, for one of six lengths (5 ns and 90 ns as in the
fault, then 1 and 80, 9 and 81, 14 and 90, 19 and 102, 3 and 150). The bench
looks inside the unit. It fails a trial when the bundle changes at an
``ahb_clk`` edge while the request is high, in either synchronizer stage, at
the core's take, or within three core edges of its fall, and when the core
does not end with the configuration that the AHB side holds. Each pair of
period and reset is one PASS or FAIL line. The whole check takes under a
second. On release 1.6 every group fails, the bundle reloading 20 ns after the
launch, 0.43 ns after the core took it at 7.52 ns in the first group. A
scratch copy of release 1.6's unit whose launch waits for two edges after the
reset passes all 12.

Results
~~~~~~~

We ran the bench check of all four configurations (``signoff run -j 4 CONFIG
--only design,bench``) on release 1.6's RTL and on this tree with
release 1.7's RTL with both amendments (commit ``35023e0``), and the unit
bench on both.

.. list-table::
   :header-rows: 1

   * - configuration
     - release 1.6
     - release 1.7
     - 12 runs on 1.7, simulator and check
   * - ``tas_top`` (7.52 ns)
     - 9 of 16 items, 7 runs fail
     - 16 of 16
     - 23.5 s, 29.3 s
   * - ``tas_top_150`` (6.66 ns)
     - 9 of 16 items, 7 runs fail
     - 16 of 16
     - 21.2 s, 28.0 s
   * - ``tas_sector`` (7.52 ns)
     - 8 of 15 items, 7 runs fail
     - 15 of 15
     - 19.1 s, 25.1 s
   * - ``tas_sector_150`` (6.66 ns)
     - 8 of 15 items, 7 runs fail
     - 15 of 15
     - 19.1 s, 28.7 s
   * - ``config-transfer``
     - 0 passed, 12 failed
     - 12 passed, 0 failed
     - 0.7 s

The times were taken one configuration at a time on a machine with other
light jobs, against 16.3 s and 19.9 s for release 1.6 with its own cases. The
cases grew by 6,900 model cycles in ``links``, 700 in ``sectors`` and 37,600
in ``wrap``. Of these, the stopped-sector section takes 33,500 model cycles
and about 17,000 in the RTL, which add 1.1 to 2.7 s to the ``wrap`` run. The
one-live-sector section takes about 3,100 model cycles, and ``wrap`` now runs
in 1.9 to 2.5 s of simulator time.

Not checked
~~~~~~~~~~~

* A live sector whose links all time out while it holds the awaited entry.
  It then closes on the closing global front like any idle sector, but no
  case makes it the last holder.
* The closing global front with two or more live sectors whose closing
  fronts differ from their fronts. With several live sectors the bench
  reaches it only through their fronts (the ``sectors`` round with sector 2
  behind sectors 0 and 3).
* The second and third hold rules on the front sector of a far head. Only
  a model case covers them, because no stimulus was found in which they
  change an outcome at the ports.
* The stopped sector's timeouts in the RTL. The bench sees only that its
  links go silent and that the other sectors wait, not how many timeouts
  run one after another.
* The rejoining case as it first showed, with a hit sent while the other
  links are 14 to 25 LSB ahead at the ports. Its outcome depends on the
  cycle, so it cannot be written as a case.
* The configuration transfer with delays. The unit bench is zero-delay, so it
  checks the rule that keeps the bundle stable, not the timing of the
  synchronizers.

Release 1.8
-----------

Release 1.7 loses hits without the late flag in two cases where the head
track waits for a list slot, and release 1.8 repairs them with a new mask set
and ``ID`` 0x7A50_0108. The Interface gives the three rules that change:

* The third hold rule counts a close report in the cycle it reaches the
  window control, as the second does, so the hold passes from the one to the
  other without a gap.
* A list is also late when a sector, while live, passed a hit at or after
  the window's start before the window was in its table. This includes the
  outcome that release 1.7 kept by design, a hit passed while twelve open
  windows all end after it.
* ``TRACKS_LATE`` counts a late list once it has closed in every sector, as
  it is taken for output, and no longer at release.

Both cases are tested by two new sections at the end of ``wrap``, so the
bench keeps its twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - case
     - section
     - what release 1.7 shows
   * - the third rule holds one cycle after the second has ended
     - ``wrap``, first slot section
     - H's header with 47 photons instead of 48 (link 0's hit at 6,000
       unassigned)
   * - a sector passes hits at the head's start that no rule can hold
     - ``wrap``, second slot section
     - ``TRACKS_LATE`` 1 instead of 0 after H has opened, since 1.7 counts
       H at release, where the one-cycle gap makes it late

Slot sections
~~~~~~~~~~~~~

Both sections send 17 tracks before any item: W0 from 1,000, fifteen short
windows S_0 to S_14 (2,000 + 200i to 2,050 + 200i) and H from 6,000 to
6,400. W0 and S_0 to S_10 fill the table. Markers at 2,790 close S_0 to S_3
and open S_11 to S_14, so all 16 slots hold a list, and markers at 5,000
close every S_i. W0's list is first in release order and still open, so H
waits for a slot with a free entry (``TRACK_LEVEL`` 1).

In the first section W0 ends at 5,900. Sector 0 closes it with markers at
5,950 and holds its hits at 6,000 + k and 6,100 + k by the second rule.
Sectors 1 to 3 close W0 300 cycles later, and the third rule must hold sector
0 from that cycle on. H's list must hold all 48 photons, without the late
flag. On release 1.7 link 0's hit at 6,000 passes in the one cycle without a
hold.

In the second section W0 ends at 6,100, after H's start, so no rule can hold
sector 0 there. It passes 24 hits from 6,000 to 6,047 into W0 while H waits,
then closes W0 400 cycles later with markers at 6,150 + k. Sectors 1 to 3
follow 100 cycles later with markers at 5,990, which keep the global front
behind H's start, and close W0 with markers at 6,200 + k held at the gate.
H's list must come out late and without the 24 hits. ``TRACKS_LATE`` is read
200 cycles later, after H has opened and before its list closes, and must be
unchanged, and it counts H once the list is out. On release 1.7 H is also
late, through the gap of the first case, but it is counted at release, so
that read is what fails. With the first case repaired alone, H opens with
the late flag clear.

Each decision in the sections is 100 cycles or more apart, far beyond the
pipeline's delay, so all six timing variants agree.

Outcomes changed by the rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Apart from the two sections, the cases changed only in the ``ID`` reads of
``workload``, ``resets`` and ``latency``. No other stimulus passes a hit at or
after a waiting head's start before its window is written, except one track
of ``stall`` that is sent behind the front on purpose and is late at release
anyway. Every other read of ``TRACKS_LATE`` follows a settle, when every list
has been taken.

Results
~~~~~~~

We ran the bench check of all four configurations (``signoff run -j 4 CONFIG
--only lock,design,bench``) on release 1.7's RTL, on a scratch copy of it
whose list assembly also counts the close reports of the current cycle for
the oldest list (the first case repaired alone), and on release 1.8's RTL
(commit ``7549000``). All four configurations give the same lines.

.. list-table::
   :header-rows: 1

   * - RTL
     - stimulus
     - first failure in ``wrap``
   * - release 1.7
     - all cases
     - first slot section, H's header with count 0x2F instead of 0x30
   * - release 1.7
     - second slot section alone
     - ``TRACKS_LATE`` 1 instead of 0 after H has opened
   * - first case repaired alone
     - all cases
     - second slot section, H's header without the late flag (the first
       section passes)
   * - release 1.8
     - all cases
     - none

.. list-table::
   :header-rows: 1

   * - configuration
     - release 1.8, items
     - 12 runs, simulator and check
   * - ``tas_top`` (7.52 ns)
     - 16 of 16
     - 22.9 s, 27.6 s
   * - ``tas_top_150`` (6.66 ns)
     - 16 of 16
     - 23.2 s, 26.9 s
   * - ``tas_sector`` (7.52 ns)
     - 15 of 15
     - 23.0 s, 25.4 s
   * - ``tas_sector_150`` (6.66 ns)
     - 15 of 15
     - 23.1 s, 26.5 s

The sections add about 3,100 model cycles to ``wrap``.

Late by passing in every sector and entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot sections make a list late by passing only in sector 0 and only in
one table entry. The mutant checks therefore left survivors in the new logic:
the marker test of ``passed_hit`` stuck at 0 in sector 1, the entry compare
of ``entry_late`` stuck at 0 for one entry of sector 2, and, in the sector
alone, bit 0 of the write entry inverted in entry 2's compare. A section at
the end of ``overflow`` covers every sector and entry:

* For each sector in turn, two rounds of twelve windows (starts 1,000 +
  100k, each 3,000 LSB long) fill entries 0 to 11 in release order.
* In the first round the windows in even entries are late, in the second
  those in odd entries. For a late window the sector passes a hit at its
  start + 1 (first round) or at its start (second round) while no track
  waits, and the track is sent after it. For any other window the sector
  passes a marker at its start, the track follows with the usual lead, and a
  hit at its start goes into the window.
* The other sectors send markers 1 LSB later at each step, far behind every
  start, so the global front makes no list late and only the one sector's
  late bit can set the flag.
* Markers at 6,000 close every window. Exactly the six late lists of a round
  carry the flag, and ``TRACKS_LATE`` rises by 6 per round.

So every (sector, entry) pair takes a late write, and every late write has a
write that is not late in the neighbouring entry, before and after it. The
first late window of a round finds no open window, so its hit is counted in
``SECTOR_UNASSIGNED``.

Every link of a sector ends each step on a marker at one common time. A link
whose last item waits in the merge tree has an empty skid buffer and runs
its timeout in the RTL, while the model sees no idle time there. A first
draft that parked links 1 to 7 on one marker for a whole round made links 2,
4 and 6 of three sectors silent.

We wrote each fault by hand into a scratch copy of the RTL of ``d7fa916``,
before the late bit moved into the window-table entry and the last passed
hit behind a clock gate (``488f789``), and ran the bench check of ``tas_top``
(7.52 ns). The entry faults were applied to every entry,
to entry 2 alone and to entry 7 alone, each in all four sectors, since they
share the sector RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - fault
     - runs that fail
     - first failure in ``overflow``
   * - ``passed_hit`` never set (marker test stuck at 0)
     - ``overflow``, ``wrap``
     - sector 0's first round, entry 0's list without the late flag
   * - ``entry_late`` write stuck at 0, every entry
     - ``overflow``, ``wrap``
     - the same list
   * - the same, entry 2 alone
     - ``overflow``
     - first round, entry 2's list without the late flag
   * - the same, entry 7 alone
     - ``overflow``
     - second round, entry 7's list without the late flag
   * - bit 0 of the write entry inverted, every entry
     - ``overflow``, ``stall``, ``wrap``
     - entry 0's list without the late flag
   * - the same, entry 2 alone
     - ``overflow``
     - first round, entry 2's list without the late flag (written by
       entry 3's write)
   * - the same, entry 7 alone
     - ``overflow``
     - first round, entry 7's list with the late flag (written by entry 6's
       write)
   * - markers counted as passed hits
     - ``sectors``, ``overflow``
     - first round, entry 1's list with the late flag

With no fault, the bench check passes in all four configurations:

.. list-table::
   :header-rows: 1

   * - configuration
     - items
     - bench check
   * - ``tas_top`` (7.52 ns)
     - 16 of 16
     - 28 s
   * - ``tas_top_150`` (6.66 ns)
     - 16 of 16
     - 29 s
   * - ``tas_sector`` (7.52 ns)
     - 15 of 15
     - 28 s
   * - ``tas_sector_150`` (6.66 ns)
     - 15 of 15
     - 27 s

The section adds about 35,800 model cycles to ``overflow`` (3,400 before),
which now takes 1.8 s of simulator time against 0.3 s before. The bench
keeps its twelve runs.

We then ran the mutant checks (``signoff run -j 4 CONFIG --only
coverage,mutants``) of ``tas_top`` and ``tas_sector``. The three survivors in
the late-by-passing logic are killed, including the sector's ``write_entry``
bit 0 inverted for entry 2. The survivors that remain lie elsewhere:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - configuration
     - survivor
   * - ``tas_top``
     - ``rtl/tas_skid.sv:225``, ``drop_backlog[1]`` of sector 0's link 2
       stuck at 0
   * - ``tas_sector``
     - ``rtl/tas_time_gate.sv:65``, ``close_valid`` stuck at 0 in the load
       of the settling count
   * - ``tas_sector``
     - ``rtl/tas_time_gate.sv:71``, ``settle_left[1]`` inverted

Not checked
~~~~~~~~~~~

* A sector that forgets its passed hits when it becomes idle. Only a model
  case covers it.
* A window that closes at once in a sector that has passed a hit after its
  start. The model flags it, but no stimulus writes such a window.
* A retired list behind an open one. It counts in ``TRACKS_LATE`` when it is
  taken, after the open list, and the bench reads the count only after a
  settle there.
* A last passed hit more than 2^19 LSB behind a window's start, which the
  20-bit compare takes as later.
* A list late in two sectors at once. Every list of the ``overflow`` section
  is late in one sector at most, and each sector passes its hits through link
  0 alone. A live sector whose fronts run that far
  past its last hit is not in the stimulus.

Release 1.9
-----------

Release 1.8 keeps two times while no sector is live, an idle sector's merge
front and its last passed hit, and compares them modulo 2^20 with the times
that come after the pause. Release 1.9 repairs both with a new mask set and
``ID`` 0x7A50_0109. The Interface gives the two rules that change:

* An idle sector with no valid closing global front has no merge front once
  none of its windows is open. A window that stays open keeps it, since its
  hits are still to come.
* Such a sector forgets its last passed hit once no track waits to be
  opened. A track that arrives later leads its hits, so it starts after it.

Four sections cover the rules, two for each, and the bench keeps its twelve
runs:

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - section
     - run
     - what it checks
   * - every link disabled until no sector is live while its markers step
       on by 200,000, 600,000 and 900,000 LSB (80,000 to 120,000 a step),
       then enabled again
     - ``links``
     - the list after each pause holds all 32 hits, nothing after the pause
       is dropped, and no list is late
   * - a window open through such a pause, and one link of each sector
       back with a hit inside it but older than the merge front
     - ``links``
     - the hit is dropped and counted in ``SECTOR_DROPPED``, and the window
       holds the other 64 hits
   * - every link disabled after a list, then six tracks about 150,000 LSB
       apart, each sent once the list before it is out
     - ``sectors``
     - every list is header-only and none is late
   * - twelve open windows, a waiting head whose start sector 0 has passed,
       and every link disabled until no sector is live with the head still
       waiting
     - ``wrap``
     - the head's list is late once the table frees an entry

The generator checks each outcome on the model, so a model that drifts stops
it. Four pytest functions (seven cases) cover the same rules on small
inputs: pauses of 200,000, 400,000, 600,000 and 900,000 LSB, tracks written
during a pause, a window open through one, and the waiting head. The model
has 77 cases in all.

Results
~~~~~~~

We ran the simulator on one run at a time, with the RTL of release 1.8
(``ae38f92``), with two hand-made faults of the repair, and with release
1.9's RTL. The faults clear the merge front in every idle sector with no
valid closing global front, open window or not (a), and forget the last hit
there whether or not a track waits (b). Both passed every run before the
second and fourth sections were written. The lines are the same at 7.52 and
6.66 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - RTL
     - run
     - first failure
   * - release 1.8
     - ``links``
     - the list after the 600,000 LSB pause, header-only and late where 32
       photons are expected (the 200,000 LSB pause passes)
   * - release 1.8
     - ``sectors``
     - T_4 late (T_1 to T_3 pass)
   * - fault (a)
     - ``links``
     - the window open through the pause with 68 photons instead of 64
   * - fault (b)
     - ``wrap``
     - the waiting head's list without the late flag
   * - release 1.9
     - all
     - none

Not checked
~~~~~~~~~~~

* A track sent behind hits that a sector passed before a pause with no live
  sector, once no track waits. It breaks the track lead of the Interface, and
  the rule drops the hit, so such a list is not late.

Release 1.10
------------

Release 1.9 still compares two kept times modulo 2^20 after a pause with no
live sector in which the times move on by 2^19 LSB or more: the merge front
of a sector whose window stays open, and the last passed hit of a sector
whose waiting head starts after it. The open window and the waiting head are
in flight, so such pauses are legal. Release 1.10 repairs both with a new
mask set and ``ID`` 0x7A50_0110. The Interface gives the two rules:

* An item is older than a merge front that lies before the end of an open
  window only if it is also older than that end. The skid check and the
  front's own update use the rule.
* An idle sector with no valid closing global front forgets its last passed
  hit unless the waiting head starts at or before it.

Five sections cover the rules, and the bench keeps its twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - section
     - run
     - what it checks
   * - a list A, then a window C opened L LSB ahead of the links, and every
       link disabled until no sector is live while its markers step on by P
       LSB. Three rounds: L = 234,211 with P = 334,211 (a control under
       2^19), L = 234,211 with P = 568,163, and L = 17,801 with P = 525,291
     - ``links``
     - C stays open through the pause in every sector, nothing after the
       pause is dropped, C's list comes out header-only and a list B after
       it holds all 32 hits, neither late
   * - after each long round, with the table empty and the links live, one
       link of each sector disabled and enabled again, so that it rejoins
       with a marker later than every item before
     - ``links``
     - nothing is dropped, and a list D holds the hits of all 32 links
   * - a window C of 323,788 LSB whose end lies 2^19 - 500 LSB past the
       merge front F, a pause of 2^19 LSB, and the links back with items
       600 to 1,001 LSB past C's end, which has bit 10 clear
     - ``links``
     - nothing after the pause is dropped, C's list is header-only and a
       list B holds 32 photons, neither late. An anchor up to 1,024 LSB past
       C's end would drop every item
   * - the same round once more with eight short windows sent just ahead of
       C, which close everywhere before the pause, so that C is alone in
       table entry 8 of every sector
     - ``links``
     - the same outcome, and the eight short lists hold 32 photons each. The
       anchor now comes through the part of the RTL's entry chain that
       serves entries 8 to 11
   * - twelve open windows after a hit of every link, a head H that starts
       after the hits and waits for an entry, every link disabled until no
       sector is live while the markers step on to 2^19 + 10 LSB past the
       hits, and a track T sent behind H from 2^19 + 100 LSB
     - ``wrap``
     - nothing after the pause is dropped, H's list is header-only and T's
       holds 32 photons, neither late, and ``TRACKS_LATE`` stays 0

The generator checks each outcome on the model. For the long window it also
checks, every model cycle, that the items, the tracks in the buffer and the
open windows span less than 2^19 LSB (the widest span is 523,790 LSB, and the
check stops the generator when C's end is moved to 2^19 + 500 LSB past F).
Five pytest functions (eight cases) cover the same inputs on small runs, and
the model has 85 cases in all. The model records the table entry of each
window (the lowest free one), so that the generator can check that C is alone
in entry 8 or above; with seven short windows it stops, C being in entry 7. No expected beat of an existing section changed. The ``ID`` reads
changed, and in ``links`` the stimulus after the new rounds moved on in
time.

Results
~~~~~~~

We ran the simulator on one run at a time, with release 1.9's RTL
(``a53882e``), with two hand-made faults of the repair, and with release
1.10's RTL. Fault (a) leaves the anchor out of the merge front's own update,
fault (d) out of the skid check, fault (m) sets bit 10 of the anchor, and
fault (m8) sets it only while entries 0 to 7 are invalid, as a mutant of the
sector's release bar did. Fault (a) passed every run before the second
section was written, fault (m) before the fourth and fault (m8) before the
fifth. Each line is seen at 7.52 and 6.66 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - RTL
     - run
     - first failure
   * - release 1.9
     - ``links``
     - the round with P = 568,163 stalls once the links come back, since
       every item is dropped (the watchdog stops the run; the control round
       passes)
   * - release 1.9
     - ``wrap``
     - T's list late
   * - fault (a)
     - ``links``
     - D with 28 photons instead of 32 after the 568,163 LSB round
   * - fault (d)
     - ``links``
     - the same stall as release 1.9
   * - fault (m)
     - ``links``
     - the long window's round stalls, since every item after its pause is
       dropped
   * - fault (m8)
     - ``links``
     - the round with C in entry 8 stalls the same way
   * - release 1.10
     - all
     - none

The rejoining step after the 525,291 LSB round does not catch fault (a) in
the full run, since by then the wrapped times let the faulty front move on
again. It does catch it when that round comes second.

Not checked
~~~~~~~~~~~

* A pause in which the items, tracks and open windows themselves span 2^19
  LSB or more. The Interface gives no outcome for it.
* A fault that takes another open window's end as the anchor. Every open
  window's end gives the same answer while the times in flight span less
  than 2^19 LSB, so no legal stimulus tells them apart.
* A mutant of the top's release bar (run r27) that sets bit 0 of the merge
  front in one first-level node's compare. It changes that node's answer only
  when its item equals an even front, where the front keeps the same time
  either way, or lies exactly 2^19 LSB after it, outside the Interface's
  bound. This rests on reasoning, not on a proof.
