Interface
=========

Kannur-TAS takes time-ordered photon hits from 32 TDC links and tracks from
the track interface, assigns each hit to the open track window whose center is
nearest, and sends each track's photons out as one list. This page gives what
is seen at the ports and registers of ``tas_top`` and of the sector partition
``tas_sector``, fully enough to verify from. All times are 20-bit counts of
50 ps, compared modulo 2^20: time ``a`` is earlier than ``b`` when bit 19 of
``a - b`` is 1. Every compare holds only while the times in flight span less
than 2^19 LSB (26 us). The times in flight are those of the items, tracks and
open windows that the core holds.

Every port except the clocks and resets is synchronous to ``core_clk``, apart
from the ``ahb_*`` group, which is synchronous to ``ahb_clk``. Every
valid/ready pair transfers on a rising edge where both are high. A sender must
hold valid and data until the transfer, and a receiver may hold ready low for
as long as it needs.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 133 MHz (7.52 ns), or 150 MHz (6.66 ns) in the faster
       grade of release 1.3
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``hit_data``
     - in
     - 1024
     - link k in bits 32k+31 to 32k: pixel in 31:20, time in 19:0
   * - ``hit_valid``, ``hit_ready``
     - in, out
     - 32, 32
     - handshake of each link
   * - ``trk_data``
     - in
     - 64
     - tag 63:48, bar 47:40, window start 39:20, window end 19:0
   * - ``trk_valid``, ``trk_ready``
     - in, out
     - 1, 1
     - track handshake
   * - ``pho_data``
     - out
     - 64
     - a list header or two photon entries
   * - ``pho_valid``, ``pho_ready``
     - out, in
     - 1, 1
     - photon-list handshake
   * - ``pho_last``
     - out
     - 1
     - the final beat of a list
   * - ``ahb_clk``, ``ahb_resetn``
     - in
     - 1, 1
     - register-port clock (50 MHz, asynchronous to ``core_clk``) and reset
   * - ``ahb_sel`` ... ``ahb_rdata``
     - 
     - 
     - AHB-Lite slave (``ahb_addr`` is 12 bits, ``ahb_resp`` 1 bit)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 1 in scan shift, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - chain 4s+c is chain c of sector s, 16 to 19 the top's core chains,
       20 the ``ahb_clk`` chain

Hits
----

Each link is time-ordered: a link never sends a time earlier than its previous
one. A hit with pixel 4095 is a time marker. It carries no photon and only
advances its link's time. Every enabled link sends a marker, with the link's
current time, at least every 256 cycles in which it has no hits.

A transfer on link k is always counted in ``LINK_HITS[k]``. What happens to
the item then depends on the link's state, kept in its sector:

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - item taken on the port
   * - live
     - reset ends, or a waiting link receives an item not older than the merge
       front
     - merged in time order
   * - silent
     - a live, enabled link has had nothing buffered for ``LINK_TIMEOUT``
       cycles
     - dropped if older than the merge front, else merged and the link is live
   * - disabled
     - its ``LINK_ENABLE`` bit is 0
     - dropped
   * - waiting
     - its ``LINK_ENABLE`` bit is set again
     - dropped if older than the merge front, else merged and the link is live

The merge front is the latest time of any item that has entered the sector's
merge tree (left a skid buffer). In an idle sector (see Matching) it follows
the closing global front instead. An idle sector with no valid closing global
front has no merge front once none of its windows is open, since the times
may move on by any amount before its next item. While one is open the front
stays, and the times may still move on 2^19 LSB or more past it. The front is
then compared with the help of an open window's end, which is among the times
in flight: an item is older than a front that lies before that end only if it
is also older than the end. So the compare holds however far the front lies
behind, as long as the items, tracks and open windows span less than 2^19 LSB.
Before the merge front is set, an item of a silent or waiting link is merged. When such an item is merged, no item ahead of it in
the tree and none that has left the tree is later than it, so photons stay in
time order and the item reaches every window it lies in.
Dropped items are counted in ``SECTOR_DROPPED``. A disabled link keeps
``hit_ready`` high and discards what it receives, and what its skid buffer held
when it was disabled is merged first. Silent, disabled and waiting links with
empty skid buffers are left out of the merge, so no merge node waits for them.
A link that becomes silent sets its bit in ``LINK_SILENT``.

Timeout
~~~~~~~

A live, enabled link counts the cycles in which its skid buffer is empty. With
``LINK_TIMEOUT`` at N (1 to 65,535), take a link whose last item was taken at
its port in cycle t, while the other links of its sector hold later items and
the time gate holds nothing, so that the item leaves the skid buffer in cycle
t + 1. An item taken in cycle t + N or earlier finds the link live. The link is
silent from cycle t + N + 1 on, and its bit in ``LINK_SILENT`` is set then. An
item taken from that cycle on finds it silent. In stream terms, N - 1 idle
cycles between two items keep the link live and N idle cycles make it silent.

The Interface leaves these cycles open:

* When the last item cannot leave the skid buffer at once (the merge waits on
  another link, the time gate holds an item or the merge tree is full), the
  count starts when it leaves, later by as many cycles as it waited.
* An item taken by a link that has just become silent is dropped only once
  the merge front has passed it. The front moves as the sector's other links
  pass items into the merge tree, which depends on the tree's flow control, so
  the cycle from which such an item is dropped is not specified.
* ``SECTOR_DROPPED`` and ``LINK_SILENT`` are read through the register port,
  so no ``core_clk`` edge is promised for either, and the sector's event
  strobes are internal.
* A ``LINK_TIMEOUT`` write acts a few cycles after it completes (see Register
  port), and a link that is counting then compares its count so far with
  the new value.

The core takes its copy of ``LINK_TIMEOUT`` from the register port in the
cycle in which it first holds the configuration after a reset, and the count
compares only with that copy, so the core's own reset value of the copy never
acts and no port shows it.

``hit_ready`` is low while the core is in reset and until the core holds the
whole configuration after a core reset. An ``ahb_resetn`` alone leaves
``hit_ready`` and ``trk_ready`` as they are.

Tracks
------

Tracks arrive in non-decreasing window-start order, a fixed lead ahead of their
hits: at least 16 ``core_clk`` cycles pass between the transfer of a track and
the transfer, on any enabled link, of the first hit at or after its window start. The
track is then in the track buffer before that hit reaches the time gate. A window holds every time t with ``(t - start) mod 2^20 <=
(end - start) mod 2^20``. Its center is ``start + floor((end - start) / 2)``.
The track buffer holds 1,024 tracks, and ``trk_ready`` is low while it is full,
while the core is in reset, and until the core holds its configuration after a
core reset. An ``ahb_resetn`` alone leaves ``trk_ready`` as it is. A full
buffer also sets the full flag of ``TRACK_LEVEL`` (see Register port).

Window release
~~~~~~~~~~~~~~

The track at the head of the buffer is released when an entry of the window
table and a list slot are free. It is not held for its time to come, so windows
open early. Tracks are released in arrival order and get release sequence
numbers 0, 1, 2 and so on, modulo 32.

The global front is the earliest ``front_time`` among the live sectors (below).
It is valid when at least one sector is live and every live sector has a valid
front. With a valid global front:

* a head track whose end is earlier than the global front is retired as a
  header-only list with the late flag set,
* one whose start is earlier than the global front is opened with the late flag
  set,
* one whose start is 2^18 LSB or more ahead of the global front waits, and
  holds the sectors as section Time gate gives.

Without a valid global front (after reset, before the first item, or with no
live sector) the head track is opened without these tests, and without the
late flag.

An entry is free once every sector has closed it. A slot is free once its list
has been read out of every sector. Each sector's window table holds 12 windows.
While 12 are open the head track waits, and if the global front passes its
start meanwhile it opens late or is retired, as above. A retired track takes a
slot, so that its header keeps its place in the list order, but no entry.

Time gate
~~~~~~~~~

The top tells each sector, with ``win_next_valid`` and ``win_next_start``,
that a head track waits to be opened and where it starts, and with
``win_next_hold`` not to pass items whose time is not earlier than that start.
Sector s is held while the head track is waiting to be opened and one of these
holds:

* its entry and slot are free or already reserved,
* sector s has closed an entry that another sector still holds,
* no slot is free and the oldest list is closed in every sector,
* the head track waits for the 2^18 rule, and sector s is not the live sector
  whose front is the global front (the earliest live front, the lowest sector
  on a tie).

The first rule keeps hits from overtaking a window that is about to open. The
second makes a sector that runs ahead wait for the head window, and the sector
that is furthest behind never waits on it, so it cannot deadlock. The third
stalls the hits, through ``hit_ready``, while the photon output is stalled,
since the oldest list can always drain. The fourth keeps the sectors whose
items reach a far head's start from passing them before its window exists.
The sector that sets the global front is never held by it, so the global front
keeps moving.

While a head track waits to be opened, for any reason, each sector also
settles. It passes an item at or after the head's start only once that item
has become its closing front (see Matching) and the window control's answer
to everything the sector has passed, written and closed before has reached its
time gate. This lets the sector that frees the head's entry last, even with
the item that waits, wait for the head window. The second and third rules
take a close report in the cycle that it reaches the window control, so the
last report of the oldest list moves a sector from one rule to the other with
no cycle unheld.

A sector that no rule holds can still pass a hit at or after the head's start
before the head's window is in its table. This happens while the table holds
12 open windows that all end at or after the hit, and while the head waits
for a slot and the oldest list is open in the sector and ends at or after
the hit, since holding the sector there would stop the chip. The head's list
then carries the late flag (section Photon lists).

Matching
--------

An item leaves the merge tree, passes the time gate and is compared with every
valid entry of the window table. A marker is never stored. A hit that lies in
no window is unassigned. Otherwise it goes to the window whose center is
nearest, by the absolute signed 20-bit difference of hit time and center.
Where two windows are equally near, it goes to the track released first, by
the sequence numbers compared modulo 32. Since lists leave in release order and
there are 16 slots, live sequence numbers never differ by more than 15.

Each slot of each sector holds 32 photons. A 33rd photon is dropped, counted in
``SECTOR_OVERFLOW`` and sets the list's overflow flag. Within one sector the
photons of a list are kept in the order they left the merge tree: time order,
and for equal times the lower link first, except that an item of a link that
rejoins the merge can follow items of equal time that were already in the tree.

A window written into a sector closes in that sector once the sector's front is
later than the window's end, where the front is the time of the last item that
left its store stage. An item that waits at the time gate, while nothing is
between the gate and the end of the store stage, is a front for closing as
well: windows that end before its time close, since every later item is at
least as late. The sector reports both fronts to the top, and only the first
(``front_time``) counts for the global front. Windows are compared with the
closing front in every cycle, so a window written behind it closes at once.

The closing global front is the earliest closing front among the live sectors,
valid on the same terms as the global front. A sector with no live link and
nothing in flight is idle. It takes no part in either global front, its own
fronts follow the closing global front, and its windows close on that front
as in a live sector. Only while there is no valid closing global front does an
idle sector close each window as soon as it is written.

Photon lists
------------

Lists leave in release order, header-only lists included, and are never
interleaved. A list is a header beat, then the photons of sectors 0, 1, 2 and 3
in that order, two to a beat, packed across sectors so that only the last beat
can hold an empty entry. ``pho_last`` is high on the final beat, which is the
header itself for a list with no photons.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - tag
   * - 47:40
     - bar
   * - 39:32
     - photon count, 0 to 128
   * - 31
     - overflow: some sector dropped a photon of this list
   * - 30
     - late: the track was retired, its window opened after the global front
       had passed its start, or a sector passed a hit at or after its start
       before the window was in that sector's table
   * - 29:20
     - 0
   * - 19:0
     - window start

.. list-table:: Photon beat
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - photon 2k+1: pixel in 63:52, time in 51:32
   * - 31:0
     - photon 2k: pixel in 31:20, time in 19:0

An empty entry has pixel 4095 and time 0.

Each sector keeps the time of the last hit that passed its time gate. A window
that starts at or before that time, and is written into the sector only now,
may lack hits of the sector. It is late in that sector, and the sector's close
report sets the list's late flag. The sector forgets the hit once its own
front is 2^17 LSB past it, so that the compare modulo 2^20 never takes an old
hit for a new one. An idle sector with no valid closing global front forgets
it unless the head track waiting to be opened starts at or before it, since the
times may move on by any amount before its next item. A waiting track that
starts after the hit is not late, and a track that arrives later leads its
hits (section Tracks), so it starts after every hit passed before it. A list
with the late flag clear therefore lacks no hit that a sector passed before
the window was in its table.

Register port
-------------

The register port is an AHB-Lite slave for 32-bit accesses (``ahb_size`` 2)
on word addresses. Any other size, and any address not in the table, gets an
ERROR response, as does an access to a core-domain register while the core is
in reset. Writes to read-only registers are ignored. A read of a core-domain
register adds wait states while a snapshot is fetched from the core, 5 to 8
``ahb_clk`` cycles. The first core-domain read after a core reset that ended a
read with ERROR takes up to 15 wait states (14 at 6.66 ns), because it first
waits for the core to answer the ended read. A read of ``CONTROL`` returns 0
with no wait states (ERROR while the core is in reset). Every other access
completes with no wait states, apart from the transfers after ``ahb_resetn``
(section Resets).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - ahb
     - 0x7A50_0110
     - constant, one value for each mask set (section Revisions)
   * - 0x004
     - ``LINK_ENABLE``
     - RW
     - ahb
     - 0xFFFF_FFFF
     - bit k enables link k
   * - 0x008
     - ``LINK_TIMEOUT``
     - RW
     - ahb
     - 4096
     - bits 15:0, cycles without an item before a link is silent, 0 for
       never. Bits 31:16 read 0, and writes to them are ignored
   * - 0x00C
     - ``CONTROL``
     - WO
     - core
     - 
     - bit 0 clears every counter, bit 1 clears ``LINK_SILENT``
   * - 0x010
     - ``STATUS``
     - RO
     - ahb
     - 
     - bit 0 core out of reset, bit 1 the core holds the current configuration
   * - 0x014
     - ``LINK_SILENT``
     - RO
     - core
     - 0
     - bit k set once link k becomes silent. ``CONTROL`` bit 1 clears it, and
       it is set again only when the link next becomes silent
   * - 0x018
     - ``TRACK_LEVEL``
     - RO
     - core
     - 0
     - bit 31 the full flag, bits 10:0 tracks in the track buffer
   * - 0x100 + 4k
     - ``LINK_HITS[k]``
     - RO
     - core
     - 0
     - transfers on link k
   * - 0x180 + 32s
     - ``SECTOR_ASSIGNED[s]``
     - RO
     - core
     - 0
     - photons stored by sector s
   * - 0x184 + 32s
     - ``SECTOR_UNASSIGNED[s]``
     - RO
     - core
     - 0
     - hits in no window
   * - 0x188 + 32s
     - ``SECTOR_OVERFLOW[s]``
     - RO
     - core
     - 0
     - photons dropped for a full slot
   * - 0x18C + 32s
     - ``SECTOR_MARKERS[s]``
     - RO
     - core
     - 0
     - markers merged
   * - 0x190 + 32s
     - ``SECTOR_DROPPED[s]``
     - RO
     - core
     - 0
     - items dropped at a disabled, silent or waiting link
   * - 0x200
     - ``TRACKS_RECEIVED``
     - RO
     - core
     - 0
     - transfers on the track input
   * - 0x204
     - ``TRACKS_OPENED``
     - RO
     - core
     - 0
     - tracks written into the window tables
   * - 0x208
     - ``TRACKS_LATE``
     - RO
     - core
     - 0
     - lists with the late flag set, retired tracks included, counted when
       a list is taken for output
   * - 0x20C
     - ``LISTS_SENT``
     - RO
     - core
     - 0
     - header beats sent
   * - 0x210
     - ``PHOTONS_SENT``
     - RO
     - core
     - 0
     - photon entries sent, empty entries not counted

Counters are 32 bits and wrap. ``LINK_ENABLE`` and ``LINK_TIMEOUT`` live in the
``ahb_clk`` domain and are carried to the core by a request/acknowledge
handshake, so a write takes effect in the core a few cycles after it completes.
The core keeps its own copy of both, which a core reset returns to the same
reset values. A write of ``CONTROL`` completes at once and acts in the core
within 36 ``core_clk`` cycles of its completion at 6.66 ns, and within 32 at
7.52 ns. The bound covers a write that follows another ``CONTROL`` write that
has not acted yet.

The reset value of ``LINK_TIMEOUT`` is 4096 cycles in both grades. That is
30.8 us at 7.52 ns and 27.3 us at 6.66 ns, so a link whose items are at most
30 us apart at 133 MHz, or at most 27 us apart at 150 MHz, is neither marked
silent nor loses items before the register port has been configured. Where a
link's gaps are longer, software must write ``LINK_TIMEOUT`` to cover them.
At 6.66 ns, 30 us take at least 4,505 cycles.

Full flag
~~~~~~~~~

Bit 31 of ``TRACK_LEVEL`` is set at the end of every ``core_clk`` cycle in
which the track buffer holds 1,024 tracks, which are the cycles in which
``trk_ready`` is low for a full buffer. The flag stays set after the buffer
drains, until a core reset or until a ``CONTROL`` write with bit 0 acts in the
core, after which it reads 0 from the next snapshot on. A full buffer in the
cycle of that clear sets the flag all the same, so it then reads 1.
``CONTROL`` bit 1 and ``ahb_resetn`` leave the flag as it is.

A snapshot of ``TRACK_LEVEL`` takes the level and the flag from the same
cycle, so a read that shows 1,024 tracks always shows the flag set, and a read
after a full buffer shows it set whatever the level then. Bits 30:11 read 0.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
their own domain, and both clocks run during reset. ``ahb_readyout`` is high
and ``ahb_resp`` is OKAY while ``ahb_resetn`` is low. The register port takes
an address phase at every rising edge of ``ahb_clk`` after ``ahb_resetn``
rises, the first one included, so a master released by the same reset can start
a transfer in the first cycle after it. The data phase of a transfer taken
before the port has left reset is extended with wait states (``ahb_readyout``
low, OKAY), and then completes as any other transfer does. A transfer whose
address phase is in the first cycle after ``ahb_resetn`` rises gets two wait
states, and one in the second cycle gets one. ``ahb_resetn`` must be released
synchronously to ``ahb_clk``, within its input delay. After ``core_rst_n``
rises, core-domain registers answer ERROR while ``STATUS`` bit 0 reads 0, for
up to 5 ``ahb_clk`` cycles, while the end of the reset crosses to the
``ahb_clk`` domain. A ``CONTROL`` write completed in the last few cycles before
a core reset can act once after the reset ends, which clears counters that the
reset has already cleared.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - clears the core: track buffer, windows, lists, counters, the full
       flag and ``LINK_SILENT``, and returns the core's copy of the
       configuration to its reset values. The AHB side then sends its
       configuration again, and ``hit_ready`` and ``trk_ready`` stay low until
       the core holds it.
       Accesses to core-domain registers get ERROR until the core is out of
       reset.
   * - ``ahb_resetn``
     - 4 ``ahb_clk`` cycles
     - returns ``LINK_ENABLE`` and ``LINK_TIMEOUT`` to their reset values and
       sends them to the core. The core keeps running, and its counters and
       the full flag are kept.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a window broadcast and a hit at or after its start in one cycle
     - the hit waits at the time gate until the window is in the table
   * - a close and a list read of one slot
     - cannot meet: a slot is read only after every sector has closed it
   * - a counter increment and its clear in one core cycle
     - the clear wins and the counter reads 0
   * - the full flag's set and its clear by ``CONTROL`` bit 0 in one core
       cycle
     - the set wins and the flag reads 1
   * - a link becoming silent and a ``CONTROL`` bit 1 clear in one core cycle
     - the clear wins and the bit reads 0
   * - an AHB-Lite access during a core reset
     - core-domain registers: ERROR. ``ahb_clk``-domain registers: as usual
   * - a track written and read in one cycle
     - cannot meet: a track is readable from the cycle after its write
   * - two windows at equal distance from a hit
     - the track released first takes the hit
   * - a hit in several windows
     - only the nearest window takes it
   * - an item at exactly a window's end
     - it belongs to the window, which closes only on a later item
   * - a link disabled with items in its skid buffer
     - those items are merged, later ones are dropped
   * - ``LINK_ENABLE`` written while the core is in reset
     - taken by the core with the rest of the configuration after the reset

Sector partition ports
----------------------

Every input and output except the clock goes to or from a flop inside the
sector. The hit ports are on the west edge, links in order from the south, and
every other signal on the east edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``hit_data``, ``hit_valid``, ``hit_ready``
     - in, in, out
     - 256, 8, 8
     - the sector's eight links, as at the top
   * - ``win_valid``
     - in
     - 1
     - write ``win_*`` into entry ``win_entry``
   * - ``win_entry``, ``win_slot``, ``win_sequence``
     - in
     - 4, 4, 5
     - table entry, list slot, release sequence number
   * - ``win_start``, ``win_end``
     - in
     - 20, 20
     - the window
   * - ``win_next_valid``, ``win_next_start``
     - in
     - 1, 20
     - a head track waits to be opened, and its start
   * - ``win_next_hold``
     - in
     - 1
     - time gate: hold items not earlier than ``win_next_start``
   * - ``win_front_valid``, ``win_front``
     - in
     - 1, 20
     - the closing global front, which an idle sector's fronts follow
   * - ``close_valid``, ``close_entry``, ``close_slot``
     - out
     - 1, 4, 4
     - one close report
   * - ``close_count``, ``close_overflow``, ``close_late``
     - out
     - 6, 1, 1
     - photons stored in the slot (0 to 32), a dropped 33rd, and a window
       written after the gate had passed a hit at or after its start
   * - ``front_time``, ``front_valid``, ``front_live``
     - out
     - 20, 1, 1
     - the sector's front, whether an item has set it, whether the sector is
       live
   * - ``close_front``, ``close_front_valid``
     - out
     - 20, 1
     - the sector's closing front, and whether it is set
   * - ``rd_valid``, ``rd_slot``, ``rd_beat``
     - in
     - 1, 4, 4
     - read photons 2 ``rd_beat`` and 2 ``rd_beat`` + 1 of a slot
   * - ``rd_data``, ``rd_data_valid``
     - out
     - 64, 1
     - the two photons as in a photon beat, three cycles after ``rd_valid``
   * - ``cfg_valid``, ``cfg_link_enable``, ``cfg_link_timeout``
     - in
     - 1, 8, 16
     - configuration, and whether the core holds it
   * - ``evt_assigned``, ``evt_unassigned``, ``evt_overflow``, ``evt_marker``
     - out
     - 1 each
     - one strobe for each item that leaves the store stage
   * - ``evt_dropped``, ``evt_link_silent``
     - out
     - 8, 8
     - an item dropped at link k, link k has just become silent (one cycle)
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the sector's four scan chains

``rd_data_valid`` rises exactly three cycles after ``rd_valid`` as seen at the
ports (input flop, SRAM clock edge, output flop). Photon entries beyond a
slot's count are undefined, and the top does not use them. ``front_live`` is 0
exactly when the sector is idle. ``front_valid`` is 0 from reset until the
first item leaves the store stage, and in an idle sector it follows
``win_front_valid``.

Revisions
---------

The ``ID`` register tells releases apart. Release 1.1 was a metal-only change
of 1.0, and release 1.2 is a base-layer revision with the function of 1.1.
Release 1.3 is a new layout of 1.2's function that also runs at 150 MHz. It
kept 1.2's ``ID``, so 1.2 and 1.3 both read 0x7A50_0102 and software cannot
tell them apart. Release 1.4 is a metal-only change of 1.3 and reads
0x7A50_0104. No part reads 0x7A50_0103. Release 1.5 is a base-layer revision
of 1.4 with every mask new and the same function, and reads 0x7A50_0105.
Release 1.6 is a base-layer revision of 1.5 for area, with every mask new
and smaller outlines, and reads 0x7A50_0106. Nothing else changes at the
ports. Release 1.7 is a new mask set that repairs five faults of 1.6 at its
ports, and reads 0x7A50_0107. Release 1.8 is a new mask set that repairs
two more cases of hits lost without the late flag, and reads 0x7A50_0108.
Release 1.9 is a new mask set that repairs two faults after a pause with no
live sector, and reads 0x7A50_0109. Release 1.10 is a new mask set that
repairs two more compares after such a pause, and reads 0x7A50_0110.

From release 1.4 on, each new mask set reads a new ``ID``, metal-only changes
included. ``ID`` does not tell one grade from the other, since both grades
are the same part.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - change seen at the ports
   * - 1.0
     - 0x7A50_0100
     - first release
   * - 1.1
     - 0x7A50_0101
     - new ``ID``, ``LINK_TIMEOUT`` reset value 4096 instead of 1024 (7.7 us)
       in the register and in the core, full flag in ``TRACK_LEVEL`` bit 31
   * - 1.2
     - 0x7A50_0102
     - new ``ID`` and every mask new, otherwise the function of 1.1
   * - 1.3
     - 0x7A50_0102
     - a 150 MHz grade: ``core_clk`` at 6.66 ns beside 7.52 ns on one layout,
       otherwise the ports and registers of 1.2. The ``LINK_TIMEOUT`` reset
       value of 4096 spans 27.3 us at 6.66 ns
   * - 1.4
     - 0x7A50_0104
     - new ``ID``, metal and via masks only, otherwise the ports, registers
       and both grades of 1.3
   * - 1.5
     - 0x7A50_0105
     - new ``ID`` and every mask new, otherwise the function, ports,
       registers and both grades of 1.4
   * - 1.6
     - 0x7A50_0106
     - new ``ID`` and every mask new, otherwise the function, ports,
       registers and both grades of 1.5
   * - 1.7
     - 0x7A50_0107
     - new ``ID`` and a new mask set, with five repairs:

       * an item of a silent or waiting link is checked against the latest
         time that entered the merge tree
       * a head track that waits for the 2^18 rule holds every sector but
         the one that sets the global front
       * an idle sector closes its windows on the live sectors' earliest
         closing front
       * a sector passes no item at or after a waiting head's start until
         that item is its closing front and the window control has answered
         the sector, and a held item closes windows
       * the configuration bundle stays stable through an ``ahb_resetn``
   * - 1.8
     - 0x7A50_0108
     - new ``ID`` and a new mask set, with two repairs:

       * the third hold rule takes a close report in the cycle that it
         arrives, as the second does
       * a sector that passed a hit at or after a window's start before the
         window was in its table makes the list late, and ``TRACKS_LATE``
         counts every list with the late flag as it is taken for output
   * - 1.9
     - 0x7A50_0109
     - new ``ID`` and a new mask set, with two repairs after a pause with no
       live sector:

       * an idle sector with no valid closing global front drops its merge
         front once none of its windows is open, so links that come back
         after the times have moved on are merged
       * such a sector forgets its last passed hit once no track waits, so
         later tracks are not taken for late
   * - 1.10
     - 0x7A50_0110
     - new ``ID`` and a new mask set, with two repairs for a pause with no
       live sector in which the times move on 2^19 LSB or more:

       * a sector with a window open compares its merge front with the help
         of an open window's end, so the items of links that come back are
         not dropped
       * such a sector also forgets its last passed hit when the waiting head
         track starts after it, so later tracks are not taken for late
