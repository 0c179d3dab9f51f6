Specification
=============

Kannur-TAS is the track-association sorter of a DIRC readout concentrator, one
chip per bar box, built in IHP SG13G2 for a core clock of 133 MHz and, from
release 1.3, of 150 MHz on the same layout. It takes
time-ordered photon hits from 32 TDC links and tracks from the track
interface, assigns each hit to the open track window whose center is nearest,
and sends the photons of each track out as one list. The ports, the registers
and what is seen at them are defined in the document "Interface", which this
specification does not repeat.

Figures marked *(estimate)* rest on plan-level sizing, not on a run. The runs
recorded under runs/ replace them as the design is built.

Levels
------

The chip is a top level holding four placements of one hardened partition.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - placed cells
     - SRAM macros
   * - top
     - ``tas_top``
     - 1
     - about 30,000 (section Top size)
     - 10
   * - sector partition
     - ``tas_sector``
     - ``u_sector0`` to ``u_sector3``
     - about 15,700 each (run r09)
     - 2 each

The whole chip is then about 93,000 placed cells (30,387 and four times 15,674
on run r09) and 18 macros. A sector
serves eight links (sector s takes links 8s to 8s+7) and has only
``core_clk``. The top holds the track buffer, the window control, the
broadcast to the sectors, list assembly, the output buffer, the register port
and the per-link counters.

Top size
~~~~~~~~

The plan of about 11,000 top cells counted the units' logic alone. Synthesis
gives 19,045 cells (405,027 um2), 5,688 of them registers, and the layout
adds buffers, ties, trees and spares that a plan must count too. We count the
top's standard cells without fill, as the flow's reports do. The table comes
from run r09 (the layouts of the closure rebuild) and is printed by
``scripts/cell_table.py``, which stops on any cell it cannot class. Units are
attributed by the registers' names and, for other synthesized cells, by the
cells they drive.

.. list-table::
   :header-rows: 1

   * - class
     - synthesis
     - placed
     - global route
     - routed
   * - counter bank (``u_counter_bank``)
     - 7,700
     - 7,699
     - 7,699
     - 7,699
   * - list assembly
     - 5,069
     - 4,801
     - 4,799
     - 4,799
   * - snapshot, command and configuration transfers, register port
     - 2,729
     - 2,086
     - 2,084
     - 2,084
   * - top module's own logic
     - 999
     - 937
     - 937
     - 937
   * - output buffer, track buffer, broadcast
     - 2,128
     - 2,062
     - 2,038
     - 2,038
   * - other units (window control, track input, reset synchronizers)
     - 420
     - 419
     - 419
     - 419
   * - timing-driven placement buffers
     -
     - 5,946
     - 4,850
     - 4,850
   * - repair for slew, load, fanout and long wires
     -
     - 1,971
     - 1,844
     - 1,852
   * - port buffers
     -
     - 1,331
     - 1,331
     - 1,331
   * - tie cells
     -
     - 2,540
     - 2,594
     - 2,594
   * - spare cells and their ties
     -
     - 592
     - 560
     - 560
   * - clock tree, SRAM clocks and balance buffers
     -
     -
     - 1,192
     - 1,192
   * - reset trees
     -
     -
     - 896
     - 896
   * - hold repair
     -
     -
     - 537
     - 561
   * - antenna diodes and strip feed buffers
     -
     - 2
     - 4
     - 4
   * - total
     - 19,045
     - 30,387
     - 31,785
     - 31,817

Registers keep their cells, and the scan swap adds 82,562 um2 to them without
adding cells. Three causes made the top larger than its function needs, and
each is now fixed where it arose:

* Timing-driven placement buffered ``scan_en`` and ``test_mode`` as if they
  switched. They are now held from it, and repair builds their trees, with
  the case analysis lifted as after the clock tree.
* The reset tree split its loads into halves of equal count, so many leaves
  held five loads and many inner buffers drove two. It now cuts each node into
  whole subtrees, which took the core reset tree from 1,532 to 878 buffers and
  its latest load from 10.0 ns to 7.4 ns (on the baseline netlist).
* Each sector input had a diode (1,600 in all), since the abstract of a placed
  sector states no gate area. The routed sector's abstract states it on every
  input, so the diodes are placed only for an abstract without it, and antenna
  repair sees the rest.

Every switching port keeps its buffer, as sign-off asks, also the 1,024 hit
inputs wired straight to a sector pin, which the sector buffers again. The
counter bank is the largest unit, with 57 counters of 32 bits, their clock
gates and the snapshot select (1,824 registers). The link counters already
stand in the east with their select, and only the 32 link event registers are
held in the west strip, so no counter read crosses the die. The tie cells are
one for each tied SRAM pin (byte masks, BIST inputs, read-port data), and
repair splits shared ties again.

We plan the top at about 30,000 placed cells (31,800 routed), counted the same
way. The layout adds 60% to the synthesized cells, against about 35% in the
sector, because the top holds the chip's long nets (the resets, ``scan_en``
and the clock trunk that reach all 5,688 registers across the die) and the
ten SRAMs' tie cells.

Data flow
---------

::

   hit_* (8 links a sector)
     |
     v
   sector (x4):  skid --> merge tree --> time gate --> matcher --> photon store
                                             ^            ^          |      ^
                                  win_next_* |      win_* | close_*, |      | rd_*
                                             |            | front_*  v      |
   trk_* --> track input --> track buffer --> window control  -->  list assembly
                                              and broadcast             |
                                                                        v
   ahb_* <--> registers and counters                 output buffer --> pho_*

Sector
~~~~~~

* Skid buffers (``tas_skid``, one per link) hold two items, so ``hit_ready``
  comes straight from a register. Each also keeps its link's state (live,
  silent, disabled, waiting) and drops what that state drops, as the
  Interface, section Hits, defines.
* The merge tree (``tas_merge_tree``) has seven ``tas_merge_node`` in three
  levels. A node holds one item in its output register and takes the earlier
  of its two input heads, with equal times going to the lower link. An input
  passes only while the other input holds an item or has been left out of the
  merge.
* The time gate (``tas_time_gate``) holds the root item while
  ``win_next_hold`` is set and the item is not earlier than
  ``win_next_start``. It also holds items at or after the start of a window
  that is in the sector's input register or table-write stage, so that a held
  item is released only when the matcher can see the window it waited for.
* While ``win_next_valid`` shows that a head track waits, the gate holds an
  item not earlier than ``win_next_start`` until the closing front has taken
  the item and the window control's answer to everything the sector has done
  has reached its input registers. A count is raised to 8 on a pass, to 5
  when a window is written or the closing front takes the held item, and to 2
  on a close report. It counts down otherwise and holds the item while it is
  not zero. The counts are the three matcher stages, the front, the compare
  and the close report, then the top's report register, the broadcast and the
  input registers, less the cycle in which the gate reads them. Assertions in
  the sector and top RTL check these stages.
* The gate keeps the merge front used by the link states. It is the latest
  time that has entered the merge tree, taken each cycle from the four nodes of
  the first level, and in an idle sector the closing global front. An idle
  sector with no valid closing global front clears it once no entry of its
  table is valid and no window is being written. A skid buffer
  checks a rejoining link's head against it and against the node that the
  link feeds, which holds any item popped in the cycle before the head
  arrived.
* The sector registers an anchor, the end of the valid entry with the lowest
  index, one cycle after the table and behind a clock gate that opens only
  when it changes. While the merge front lies before the anchor, the skid
  check and the front's own update take an item as older than the front only
  if it is also older than the anchor. With every compare in range this gives
  the plain compare's answer, and it stays right when the times moved on
  2^19 LSB or more past the front during a pause with no live sector.
* The window table (``tas_window_table``) has ``OPEN_WINDOWS`` entries, each
  with a valid bit, slot, release sequence number, the window's bounds, its
  width, its center and its late bit. It is written only by the broadcast and freed only by
  the close logic.
* The matcher (``tas_matcher``) tests the item against every valid entry
  (in the window, and the distance to its center), then picks the nearest
  match, with equal distances going to the lower release sequence number
  modulo 32.
* The photon store (``tas_photon_store``) keeps 16 slots of 32 photons in
  two SRAMs. Counts and overflow flags are flops. Port A of each SRAM writes,
  port B serves list reads.
* The close logic (``tas_close``) compares every open entry with a closing
  front in every cycle and sends a close report with the slot's count, its
  overflow flag and the entry's late bit. The closing front is the time of the last item that left the
  store stage, or of an item that waits at the time gate while the matcher is
  empty. It drives ``front_time`` (from the store stage alone),
  ``front_valid`` and ``front_live``, reports the closing front on
  ``close_front``, and handles the idle sector, whose fronts follow the
  closing global front.
* The sector keeps the time of the last hit that passed the gate, behind a
  clock gate of its own, and forgets it once ``front_time`` is 2^17 LSB past
  it, or while the sector is idle with no valid closing global front and
  ``win_next_valid`` is low or ``win_next_start`` is later than the hit. A
  window written while
  that time is not earlier than the window's start gets its late bit set
  (Interface, section Photon lists).
* One-cycle event strobes go to the counters at the top.

Top
~~~

* The track input (``tas_track_in``) is a skid buffer. ``trk_ready`` is low
  while the track buffer is full, during a core reset, and until the core
  holds its configuration.
* The track buffer (``tas_track_buffer``) holds 1,024 tracks in four banks.
  Tracks are written round-robin over the banks and read in order.
* The window control (``tas_window_control``) allocates table entries and
  list slots, numbers the releases, forms the global front and the closing
  global front from the four sectors, applies the early and late tests to the
  head track and drives the time-gate holds (Interface, sections Window
  release, Time gate and Matching).
* The broadcast (``tas_broadcast``) is a registered fan-out of ``win_*``,
  ``win_next_*`` and ``win_front*`` to the four sectors. ``win_next_*`` moves
  from track N to N+1 only in the beat that writes N. ``win_next_valid`` is
  set while a head track waits to be opened, and ``win_next_start`` then
  follows its start.
* List assembly (``tas_list_assembly``) collects the four close reports of
  the oldest slot, sets the late flag from the release or any report, counts
  a late list for ``TRACKS_LATE`` as it takes the list, writes the header beat, reads the photons of sectors 0 to 3
  in turn and packs them two to a beat into the output buffer. It frees the
  slot once the last sector has been read.
* The output buffer (``tas_output_buffer``) holds 256 beats in two SRAMs,
  with a prefetch stage and the output skid buffer.
* The registers (``tas_registers``) are the AHB-Lite slave in the ``ahb_clk``
  domain, with the configuration carried to the core and the core status and
  counters read back through handshakes.

Pipeline
--------

Hit path
~~~~~~~~

The bound from a hit at the top port to its photon-store write is 10 cycles.
Hit ports go straight into the sectors with no top stage, so the top port and
the sector port are the same cycle. Edge 1 is the clock edge that transfers
the hit.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - register written
   * - 1
     - port transfer
     - skid buffer entry
   * - 2
     - merge level 1
     - output register of one of four nodes
   * - 3
     - merge level 2
     - output register of one of two nodes
   * - 4
     - merge root
     - root output register
   * - 5
     - time gate and compare
     - in-window bit and distance of every entry
   * - 6
     - first half of the minimum tree
     - candidates
   * - 7
     - second half of the minimum tree
     - winning slot, or unassigned
   * - 8
     - store address and count
     - SRAM write registers, address {slot, i[4:1]}, slot count
   * - 9
     - SRAM write
     - clock edge at the macro's port A

Nine cycles are used and one is spare. The spare stage can go to the matcher
if its minimum tree needs a third stage at 16 entries.

We read the bound as the depth of the pipeline. A merge node passes a hit
only once its other input holds a later item, so a hit can wait in the tree
for the other links of its sector or behind backpressure. Those waits are flow
control, not latency (Design review, R5). The bound is checked by an assertion
in the sector RTL, on a hit that is never held. Such a hit finds a later item
already waiting on every other enabled link of its sector, and nothing is
backpressured.

A held hit is bounded from the edge that ends its hold, which is the edge that
moves it out of the last stage where it waits. A hit taken while its link is
not live waits one cycle in the skid buffer to be checked against the merge
front. A hit in a skid buffer or a merge node waits while the other input of
the node above holds an earlier item or none yet, or while that node is full
and its own item does not move on. At the root it waits while the time gate
holds it, and the tree behind a held root fills up. From the end of its hold
the hit moves one stage a cycle, since the matcher and the store never stall.

The bound for a held hit is 9 cycles, counted as above with the edge that
ends the hold as the first. A hit released from its skid buffer uses edges 2
to 9 of the table, eight cycles, so one is spare as on the hit path. Each
level of the tree above the skid buffer takes one cycle off, down to five
(edges 5 to 9) for a hit that the time gate releases at the root. A second
assertion in the sector RTL checks this for every hit, from each level where
its hold can end.

Window path
~~~~~~~~~~~

The bound from the track-buffer read to a window that is live in all four
window tables is 5 cycles. Edge 0 is the read edge at the bank's macros.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
   * - 0
     - SRAM read
     - top, track buffer bank
   * - 1
     - read data captured
     - top, flops at the macro's pins
   * - 2
     - bank select, early and late tests, broadcast register
     - top, central channel
   * - 3
     - sector input register
     - each sector
   * - 4
     - table write
     - each sector

Four cycles are used and one is spare. A track written in cycle w can be read
at the earliest in cycle w+1, because the macro does not resolve a read and a
write of one address in the same cycle.

Merge node loop
~~~~~~~~~~~~~~~

A merge node compares its two 20-bit head times modulo 2^20, loads the
earlier item into its output register and pops that input, all in one cycle.
The pop travels back through the tree in the same cycle, so the longest loop
runs from the root's time-gate compare through three levels of pop to the
skid buffers.

At the slow corner the loop has 7.52 - 0.225 - 0.37 (clock-to-output) -
0.33 (setup) = 6.60 ns, about 6.3 ns after the 5% derate. We expect about
3.5 ns of logic: 1.5 ns for the compare, 0.3 ns for each level of pop and
about 1 ns for the select and the load enable of 32 bits *(estimate)*.

Track lead
~~~~~~~~~~

A track must be in the track buffer before the first hit at or after its
start reaches the time gate. A track taken at edge 1 is written at edge 2,
read at edge 3 at the earliest and reaches the sectors' input registers as
``win_next_*`` at edge 6. A hit taken at edge h reaches the gate after edge
h+3. The pipeline therefore needs the track to lead the hit by 2 cycles. We
specify a minimum lead of 16 ``core_clk`` cycles between the track's transfer
and the transfer of the first hit at or after its window start on any link,
so that the figure does not change with the window control's implementation.

Throughput
~~~~~~~~~~

Each sector's merge root emits one item a cycle while every enabled link holds
an item and the time gate holds none, so the chip takes 4 hits a cycle (532
million a second), one every 8 cycles on each link. This is measured with
every link always offering a hit. A head track that still waits when a
sector's items reach its start holds them until its window is in the table
(Interface, section Time gate), so windows released only as the hits reach
them lower the rate.

A list of n photons takes B = ceil(n/2) + 1 output beats, so the output
carries at most 2n/(n+2) photons a cycle for even n, 1.94 for lists of 64
photons. List assembly needs R reads (the sum of ceil(c/2) over the four
sector counts c) and B buffer writes per list. It starts the next list's
header and reads in the cycle after the previous list's last read, so a list
takes max(R, B) cycles there. For 64 photons R is 32 to 34, which gives 1.88
to 1.94 photons a cycle.

The goal is 1.8 photons a cycle. With 64-photon lists this needs 1.8 x 33 /
64 = 0.93 output beats a cycle, so only 7% of the beats are spare, and a
stall of about 5 cycles between lists would cost the goal (Design review, R9).
At 4 hits a cycle and 46% of hits inside windows (the workload's mix) the
sectors offer 1.84 photons a cycle.

Memories
--------

All 18 macros are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (96,267 um2 each),
reached only through ``tas_sram_2p_256x32`` and ``tas_sram_2p_256x64``. Port A
writes and port B reads, on one clock. Byte masks and BIST inputs are tied
off in the wrapper, and ``*_DLY`` is tied high as the datasheet requires.

.. list-table::
   :header-rows: 1

   * - memory
     - level
     - macros
     - organisation
     - address map
   * - photon store
     - sector
     - 2 per sector, 8 in all
     - 16 slots of 32 photons of 32 bits
     - photon i of slot s at address {s, i[4:1]} of SRAM i[0]
   * - track buffer
     - top
     - 4 banks of ``tas_sram_2p_256x64``, 2 macros each, 8 in all
     - 1,024 tracks of 64 bits
     - track n (write count modulo 1,024) in bank n[1:0] at address n[9:2],
       bits 31:0 in the low macro and 63:32 in the high one
   * - output buffer
     - top
     - 2
     - 256 beats of 64 bits
     - beat address is the write pointer modulo 256, bits 31:0 in the low
       macro and 63:32 in the high one

Notes:

* A list read of beat b of slot s reads address {s, b} of both store SRAMs
  and returns photons 2b and 2b+1 in one cycle.
* The kit has no 256x64 two-port macro and its largest two-port macro has 256
  words, so the 1,024 tracks take four banks of two macros.
* ``pho_last`` is not stored. The output stage takes the photon count from
  each header beat and counts the list's beats down, because the buffer is
  exactly 64 bits wide.
* The last read of a slot reaches its SRAM two cycles after it is sent. A
  photon of the slot's next list reaches the SRAM at least seven cycles after
  the slot is freed (two to the table, five through the matcher and the
  store), so the two ports never meet on one address.

Sizing
------

* ``OPEN_WINDOWS`` is planned at 8 and allowed from 4 to 16. The lower end
  covers three windows that overlap in time and one released early (a track
  every 36 cycles with 108-cycle windows, the example of Design review, R4).
  Sixteen is the reach of the 4-bit entry field and of a two-stage minimum
  tree. Each entry costs about 500 cells (70 flops, two 20-bit subtractors,
  the window and close compares and a node of the minimum tree)
  *(estimate)*. The value is set once, at the first synthesis, to the one that
  brings the sector nearest 15,000 placed cells, and lives in ``tas_pkg`` with
  no override at instantiation. It is 12.
* Sixteen list slots hold the open lists and the closed ones that wait for
  the output. Lists leave in release order, so the live release sequence
  numbers span at most 15, and 5 bits compared modulo 32 suffice.
* The track buffer holds 1,024 tracks. A 60 us output stall queues about 220
  tracks at one track every 36 cycles *(estimate)*.
* The output buffer holds 256 beats. The longest list (128 photons) is 65
  beats, so three of them always fit. List assembly starts a list only when
  all its beats fit, so a list is never left half-written.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - tree
   * - ``core_clk``
     - 7.52 ns (133 MHz), or 6.66 ns (150 MHz) in the faster grade (section
       Release 1.3)
     - 40 ns
     - top trunk with one tap per sector, then the sector's own tree
   * - ``ahb_clk``
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - 40 ns
     - own small tree in the east column

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - the 25 MHz tester clock on both clock ports

Setup and hold are checked at the slow corner (1.08 V, 125 C) and at the
fast corner (1.32 V), and setup binds at the slow one. We use 0.225 ns of
setup uncertainty, 0.05 ns of hold uncertainty and 5% early and late derates.
The kit's fast views are at -40 C for the standard cells and at -55 C for the
SRAM, and we take them together as the fast corner.

The only crossings between the clocks are the configuration, command and
snapshot handshakes of the register port, each a four-phase request and
acknowledge with data held stable from request to acknowledge, and the resets.
The configuration bundle is held stable from launch until the acknowledge
through an ``ahb_resetn`` too, because it loads only once the AHB side has
been out of reset for two ``ahb_clk`` edges (a two-stage flag that
``ahb_resetn`` clears) and no handshake is in flight (request low,
acknowledge seen low). A request cut short by ``ahb_resetn`` can be taken by
the core only within two ``core_clk`` cycles of its fall, long before that
first load.
Their paths are bounded by a maximum delay of one ``core_clk`` period without
clock latency, and their hold is not checked, because the data are stable for
at least two destination cycles before the synchronized request or acknowledge
that qualifies them.

We count up to three destination edges for each synchronizer pass, one of them
for metastability. A ``CONTROL`` write then acts in the core within 9
``core_clk`` cycles of its completion (8 at 7.52 ns), and within 36 (32 at
7.52 ns) behind a command in flight, whose acknowledge must rise, request fall
and acknowledge fall first. The first read after a core reset that ended a
read waits for the same three passes of the ended read, which gives up to 15
wait states (14 at 6.66 ns).

Clocking plan
-------------

Tree
~~~~

``core_clk`` enters at the south edge below the central channel. A top trunk
runs north along the channel, with a tap for each sector's clock pin on its
east edge and branches to the top's flops and SRAM clock pins in the east
column. The counter flops in the west strip are reached through the channels
between the sectors. Clock gates are ``tas_clock_gate`` cells at the leaves,
and the tree is balanced through them.

Targets and skew plan
~~~~~~~~~~~~~~~~~~~~~

The insertion delay from the ``core_clk`` port to any flop or SRAM clock pin
is at most 5.1 ns, and the flat skew over all of them is at most 0.8 ns, both
at the slow corner. Release 1.2 aims at a flat skew of 0.70 ns at most, on
sign-off's parasitics, to keep 0.1 ns of the limit in hand. We plan for:

* one flop target T for every flop of every level, with every flop within
  T - 0.2 ns to T + 0.2 ns on sign-off's parasitics,
* inside each sector, flops within 0.15 ns of the sector's mean, and the
  four sector means within 0.05 ns of T,
* every SRAM clock pin (``A_CLK`` and ``B_CLK`` of all 18 macros) at
  T - 0.3 ns, within 0.05 ns,
* T of about 2.4 ns, 1.3 ns for the longest top branch to a sector's pin and
  1.1 ns inside the sector (run r09's tree).

A sector's SRAM pins follow its own mean, which may sit 0.05 ns before T, so
the earliest SRAM pin may come at T - 0.40 ns. The spread is then
T + 0.2 - (T - 0.40) = 0.60 ns, which leaves 0.10 ns of the 0.70 ns aim for
the tree as extracted after routing and fill. The lead of
0.3 ns is derived in document "Clock trees", section SRAM lead. Releases 1.0
and 1.1 placed the SRAM pins at T - 0.5 ns and reached a flat skew of 0.776 ns.

Sector latency and balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sector's timing model states the minimum and maximum clock latency from
its ``core_clk`` pin, Lmin and Lmax, at each corner. Lmin belongs to its SRAM
clock pins and Lmax to its latest flop. Inside the sector, the flops lie
within 0.15 ns of their mean and the SRAM pins sit 0.3 ns before it, as at
the top.

The L-shaped outline puts the clock entry at the south and the sectors in one
column above it, so the four taps are at unequal distances from the entry.
Sector 3's tap is about 2.1 mm further up the trunk than sector 0's, which is
about 0.6 ns later at 0.3 ns a millimetre of buffered trunk *(estimate)*. The
top delays each sector's pin to an arrival P chosen so that

* P + Lmax is at most T + 0.2 ns,
* P + Lmin is at least T - 0.35 ns,

aiming at the middle of that range. Since all four sectors are the same
layout, all four get the same P.

The top's trunk has a larger share of wire delay than a sector's tree, and
wire delay scales less than cell delay from the slow to the fast corner. A
balance made at the slow corner therefore drifts by up to 0.1 ns between
sector and top flops at the fast corner *(estimate)*, which the hold plan
takes into account.

SRAM read path
~~~~~~~~~~~~~~

The kit's SRAM views give the following, with 0.1 ns clock slew, 0.06 ns data
slew and 5 fF of load. The scan flop is ``sg13g2_sdfrbpq_1`` from the kit's
standard-cell views, with the same slews.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - slow
     - fast
   * - SRAM clock to ``DOUT``, rise and fall
     - 5.31, 5.19
     - 1.93, 1.89
   * - SRAM setup of ``DIN``, ``ADDR``
     - -0.84, -0.64
     - -0.25, -0.21
   * - SRAM setup of ``MEN``, ``WEN``
     - 0.41
     - 0.18
   * - SRAM hold of ``DIN``
     - 1.02
     - 0.38
   * - SRAM hold of ``ADDR``
     - 0.89
     - 0.36
   * - SRAM hold of ``MEN``, ``WEN``, ``REN``
     - 0.45
     - 0.21
   * - flop clock to output, 5 fF and 10 fF
     - 0.34, 0.37
     - 0.16, 0.17
   * - flop setup, hold
     - 0.33, -0.22
     - 0.13, -0.09

The read path from an SRAM clock pin to the flop that takes its data is the
tightest path of the design. At the slow corner, with the SRAM clocked 0.3 ns
before the flop:

.. list-table::
   :header-rows: 1

   * - item (ns)
     - nominal
     - worst band
   * - period less setup uncertainty
     - 7.295
     - 7.295
   * - SRAM clock ahead of the capture flop
     - +0.300
     - +0.050
   * - clock to ``DOUT`` with 5% late derate (5.31 x 1.05)
     - -5.576
     - -5.576
   * - flop setup
     - -0.330
     - -0.330
   * - left for the wire to the flop and the clock derate
     - 1.689
     - 1.439

The worst band takes the SRAM pin at the late end of its band and the flop at
the early end of the flop window. Without the early clock only 1.39 ns would
be left. Read data therefore go straight into flops placed at the macro pins,
with no logic in between, in every SRAM user (track buffer, photon store and
output buffer). Hold on the read data is not a concern, since the data change
at least 1.87 ns after the SRAM clock at the fast corner.

The early clock takes 0.3 ns from the paths into the SRAMs. From a flop to
``MEN``, which has the largest setup, 7.295 - 0.3 - 0.37 - 0.41 = 6.2 ns
remain, so these paths are not critical.

SRAM input hold
~~~~~~~~~~~~~~~

The early SRAM clock also helps hold at the SRAM inputs. A flop at the flop
target drives each data, address and enable pin. Cell and tree delays at the
fast corner are about 0.55 times those at the slow corner, so the 0.3 ns
offset becomes about 0.17 ns there *(estimate)*. The branches that differ
between a macro and its flops are about 0.8 ns long at the slow corner, which
costs about 0.04 ns of derate (0.02 ns at the fast corner). Every slack below
rests on these estimates.

.. list-table::
   :header-rows: 1

   * - hold slack (ns)
     - slow, early clock
     - fast, early clock
     - slow, no offset
     - fast, no offset
   * - ``DIN``
     - -0.47
     - -0.13
     - -0.77
     - -0.29
   * - ``ADDR``
     - -0.34
     - -0.11
     - -0.64
     - -0.27
   * - ``MEN``, ``WEN``, ``REN``
     - +0.10
     - +0.05
     - -0.20
     - -0.12

Each slack is flop clock-to-output plus the offset, less the hold
uncertainty, the derate and the SRAM hold. The enables pass with the early
clock, though inside the flow's 0.1 ns hold margin. Each data and address pin
still needs about one delay cell (for example ``sg13g2_dlygate4sd3_1``,
16.3 um2, 0.61 ns at slow and 0.28 ns at fast), which covers ``DIN`` at the
nominal clock positions. A ``DIN`` pin whose SRAM sits at the late end of its
band and whose flop at the early end of the window takes a second cell, and we
budget up to two cells on every ``DIN`` and ``ADDR`` pin (about 2.5% of the
top's cell area and 1.0% of a sector's). The hold buffers measured on each
layout are in document "Clock trees", section Hold buffers. Byte masks, the read
port's ``DIN`` and the BIST inputs are tied off, which leaves 48 pins a macro
(``A_DIN``, ``A_ADDR``, ``B_ADDR``) to repair.

* Top, 10 macros: 480 cells, about 7,800 um2, 3.9% of about 200,000 um2 of
  top cells *(estimate)*. Without the early clock this would be 7.8%.
* Sector, 2 macros: 96 cells, about 1,600 um2, 0.6% of about 270,000 um2 of
  sector cells *(estimate)*.

Port budgets
------------

An interface's budget is the time the outside uses, in both directions of its
handshake. The minimum delays are 0 ns. Minimum and maximum delays both count
from the mean clock arrival at the registers at each corner, so the insertion
delay cancels out of every port budget. Ports are driven by ``sg13g2_buf_4``
and loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - outside (in and out)
     - left inside, input (slow)
     - left inside, output (slow)
   * - hit links
     - ``hit_*``
     - 3.0 ns
     - 3.97 ns
     - 3.93 ns
   * - track input
     - ``trk_*``
     - 3.4 ns
     - 3.57 ns
     - 3.53 ns
   * - photon output
     - ``pho_*``
     - 3.8 ns
     - 3.17 ns
     - 3.13 ns
   * - register port
     - ``ahb_*``
     - 10 ns of 20
     - 9.45 ns
     - 9.41 ns
   * - scan
     - ``scan_in``, ``scan_out`` and ``scan_en``, in ``shift``
     - 10 ns of 40
     - 
     - 

What is left inside is the period less the setup uncertainty, the outside's
share and the register's setup (0.33 ns) or clock-to-output (0.37 ns), before
the 5% derate.

Counting from the clock port instead would fail at once (Design review, R11).
``pho_data`` would have to leave within 7.52 - 0.225 - 3.8 = 3.495 ns of the
clock edge at the port. With about 0.6 ns for clock-to-output and the output
buffer, the insertion delay could not exceed about 2.9 ns, against the 5.1 ns
allowed and the 2.9 ns planned. On the hold side, a minimum input delay of 0
from the port would need about 1.4 ns of delay cells at the fast corner on
each of the 1,120 ``core_clk`` input pins, five cells each. For the 264 hit
inputs of one sector that is about 21,500 um2, the whole of its 8%.

Counting from the mean puts a condition on the layout instead. Every register
on a port path must sit near the mean arrival, which the flop window
(T - 0.2 ns to T + 0.2 ns) provides.

Sector budgets
~~~~~~~~~~~~~~

Every sector port except the clock goes to or from a flop inside the sector,
so each east-edge path is a flop, a wire and a flop. The sector's own
constraints give the outside this share, counted from the sector's mean
arrival.

.. list-table::
   :header-rows: 1

   * - sector ports
     - input delay
     - output delay
     - reason
   * - ``hit_*``
     - 3.5 ns
     - 3.5 ns
     - the top's 3.0 ns plus 0.5 ns across the west strip
   * - ``win_*``, ``close_*``, ``front_*``, ``rd_*``
     - 2.5 ns
     - 2.5 ns
     - the other end is a register in the central channel, facing the
       sector's east edge
   * - ``cfg_*``, ``evt_*``
     - 3.5 ns
     - 3.5 ns
     - the other end is the register block in the east column
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_*``
     - 4.5 ns
     - 4.5 ns
     - from the south pins up the central channel

Of the 2.5 ns given to a channel register, its clock-to-output (0.37 ns) and
setup (0.33 ns) leave about 1.8 ns for the route, and the sector keeps 4.8 ns
of the same path. Minimum delays are 0 ns. Flat timing across both levels is
the check of these budgets.

Hold across boundaries
----------------------

Hold across the levels is checked only in flat timing with extracted
parasitics, at the slow and the fast corner. The exposed paths are:

* the window broadcast, whose data come out of the top's track-buffer SRAMs.
  The SRAM's own output has ample hold (above), so the exposure is the
  flop-to-flop path from the broadcast register to the sector input register.
* list reads from the sector stores. ``rd_*`` goes from a top flop to the
  sector input flop and on to the SRAM's ``B_ADDR`` (the SRAM input hold
  above), and ``rd_data`` from the sector output flop to a top flop.
* every other flop-to-flop boundary path (``close_*``, ``front_*``,
  ``cfg_*``, ``evt_*``), about 250 nets a sector.

At the fast corner a short boundary path has 0.16 ns of clock-to-output and
about 0.05 ns of wire, against a capture flop hold of -0.09 ns and 0.05 ns of
uncertainty. The worst adverse skew is 0.17 ns (the 0.4 ns flop window scaled
to the fast corner by 0.42, as measured on run r09) plus 0.1 ns of drift, and
the derate on about 1 ns of differing branch on each side costs 0.1 ns. The
worst slack is then about -0.12 ns, so short boundary paths may need one delay
cell each *(estimate)*.

Each level repairs the side that captures. If every boundary net needed a
cell, the top would add about 490 cells (8,000 um2, 4.0%) and each sector
about 130 (2,100 um2, 0.8%) *(estimate)*.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - limit
     - SRAM inputs
     - boundary, worst case
     - left for the rest
   * - sector
     - 8% of cell area
     - 0.6%
     - 0.8%
     - 6.6%
   * - top
     - 10% of cell area
     - 3.9%
     - 4.0%
     - 2.1%

All figures in the last three columns are estimates. The flat clock report
gives the hold-buffer area of each level.

Resets
------

Both resets are asserted asynchronously and released through a
``tas_reset_sync`` in their own domain, with both clocks running. The top's
synchronized core reset goes to each sector, which synchronizes it again, so
that the release is timed inside the sector's own tree. A sector thus leaves
reset two cycles after the top. The top sends it no window and raises
``cfg_valid`` only once the configuration has crossed from the AHB side,
which takes longer than that. What each reset does alone, and what the ports
do during it, is in the Interface, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must clear
     - why that is enough
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles (60.16 ns at 7.52 ns, 53.28 ns at 6.66 ns)
     - every core flop (asynchronously), the core halves of the handshakes,
       and the AHB side's view of the core
     - The AHB side learns of the reset from the flop ``core_running`` in
       ``tas_registers``, through a two-flop synchronizer on ``ahb_clk``. The
       top's reset synchronizer clears ``core_running`` as soon as the pin
       falls, and releases the core on the second ``core_clk`` edge after the
       pin rises. ``core_running`` rises on the third edge, so it is low for
       more than 10 cycles, 66.6 ns at 6.66 ns and 75.2 ns at 7.52 ns.
       Any interval longer than 60 ns contains three ``ahb_clk`` rising
       edges, so at least two sample the reset cleanly even when one falls in
       the first flop's setup and hold window. One low cycle at the
       synchronizer's output is enough for the AHB side to end a pending
       snapshot read with ERROR and to send the configuration again. Seven
       cycles could give 9 x 6.66 = 59.94 ns, which may hold only two edges.
       After the pin rises, ``core_running`` rises within 4 ``core_clk``
       cycles (30.1 ns at 7.52 ns) with the synchronizer's extra cycle, so at
       most two ``ahb_clk`` edges pass before it and its synchronizer takes
       up to three more. Core-domain registers thus answer ERROR for up to 5
       ``ahb_clk`` cycles after the pin rises.
   * - ``ahb_resetn``
     - 4 ``ahb_clk`` cycles (80 ns)
     - every ``ahb_clk`` flop (asynchronously), and the core's acknowledge of
       a request in flight
     - The AHB side's request falls at once. The core sees it through its
       two-flop synchronizer and drops its acknowledge within 4 ``core_clk``
       cycles (30.1 ns at 7.52 ns), so the acknowledge is low before the AHB
       side leaves reset and raises the request that carries the reset
       values. A stale acknowledge can therefore never be read as the answer
       to it.

The SRAMs need no reset, because every valid bit, count and pointer that
decides what their contents mean is a flop. With ``test_mode`` at 1 each
``tas_reset_sync`` passes its input straight through, so the tester controls
reset directly.

Power
-----

The supply is one VDD and one VSS. The SRAMs' ``VDDARRAY`` joins VDD at the
macro.

* Sector: signals on Metal1 to Metal5. The grid is Metal5 and TopMetal1
  stripes, with the supply pins on TopMetal1.
* Top: signals on Metal1 to TopMetal1. The grid is TopMetal1 and TopMetal2,
  joined to each sector's TopMetal1 pins from TopMetal2.
* At both levels Metal5 stripes cross each SRAM's Metal4 supply pins.

The static IR drop limit is 3% per rail in total. The drops of the two levels
add, so we share it out as 2.0% inside a sector and 1.0% on the top grid. The
sector gets the larger share because its current must first pass through the
cell rails and the thin Metal5 stripes, while the top grid is made of the two
thick top metals.

Test
----

The design is full scan. Every flop becomes a scan flop after the floorplan,
and the chains are stitched by placement.

* Each sector has four ``core_clk`` chains with their own top-level ports.
* The top has four ``core_clk`` chains and one ``ahb_clk`` chain.
* The numbering of the chains at the top ports is in the Interface, section
  Top ports.
* No chain mixes clocks or crosses a level, so no chain needs a lockup latch.
  Chains within a level are balanced in length.
* ``test_mode`` bypasses the reset synchronizers.
* Clock gates are ``tas_clock_gate`` cells (``sg13g2_slgcp_1``) with
  ``scan_en`` on their test-enable pin, so every gated flop shifts.
* The SRAMs are not in any chain and their BIST ports are tied off. The flops
  at their pins are scanned.

Shift runs at 25 MHz on both clock ports, and the scan ports have 10 ns of the
40 ns period outside.

Floorplan
---------

The derivation of the floorplan is in the document "Floorplan". In short:

* The outline is an L, about 2,650 um by 2,800 um, with its north-east corner
  notched by a third of each side (883 um by 933 um) for the track-interface
  block *(estimate)*. From release 1.6 it is 2,370.72 um by 2,884.14 um, with
  a 790.56 um by 963.90 um notch.
* The four sectors stand in one column along the west edge, ``u_sector0`` at
  the south, all in R0, 50 um apart. Each is about 1,400 um by 650 um. About
  270,000 um2 of cells and 192,533 um2 of SRAM at 52% utilization need
  889,000 um2 of core *(estimate)*. From release 1.6 each sector is
  1,106.88 um by 672.84 um.
* Every hit link runs straight east into its sector through a west strip
  about 100 um wide, which also holds the port buffers and the per-link
  counters. No hit crosses to a sector behind the notch, and the hit ports
  need no top pipeline stage.
* A central channel about 200 um wide, east of the column, carries the
  broadcast, close-report collection, list-read muxes and the clock trunk,
  and faces every sector's east edge.
* The east column, about 900 um wide, holds from south to north the output
  buffer with the photon output and AHB-Lite pins, list assembly and the
  track buffer's eight macros under the notch. The track input is on the
  notch's inner edges.
* Utilization means (standard-cell area + macro area) / core area.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The starting utilization is the sector's utilization at the floorplan, with
every flop counted as its scan twin. The top has no such figure of its own,
since its outline follows from the sector's abstract and the strips around
it.

.. list-table::
   :header-rows: 1

   * - releases
     - sector at the floorplan
     - reason
   * - 1.0 to 1.5
     - 52%
     - the requirements' starting figure. The outline was fixed with the RTL
       (section RTL freeze)
   * - 1.6
     - 65%
     - area recovery in a later base-layer revision (section Release 1.6)

At 52% about half of the sector's rows stayed empty (release 1.5's routed
cells took 49.6% of them), so release 1.6 sets two area goals in the four
sign-off configurations:

.. list-table::
   :header-rows: 1

   * - goal of release 1.6
     - limit
     - release 1.5
   * - sector die area
     - at most 745,000 um2
     - 919,153 um2 (the goal is 19% less)
   * - top, bounding box of the L
     - at most 6,850,000 um2
     - 7,585,057 um2 (the goal is 9.7% less)

The flow does not size the core from ``utilization``: the width is the
setting ``core_width``, the height is 172 rows, and only the floorplan check
reads ``utilization``, within 2 points. The width is therefore taken from the
sector's goal, which allows 2,264 sites of 0.48 um (2,265 give 745,076 um2).
That gives a core of 1,086.72 um by 650.16 um and a die of 1,106.88 um by
672.84 um (744,753 um2), and the cells with their scan twins and the SRAMs
fill 65.0% of the core, which is the figure ``utilization`` states. The top's
bounding box follows at 6,837,488 um2. The full derivation, the SRAM places
and the pins are in the document "Floorplan", section Sector.

RTL freeze
----------

The RTL was frozen at commit ``58bacb9``, once both levels had been taken to
GDS and through sign-off. From there on a change to the function is made as
an ECO on the routed databases, and coverage joins the bench and mutants in
CI.

One change was made to the frozen RTL, for design review R19 (document
"Design review"): the register port lost the first AHB-Lite transfer after
``ahb_resetn``. Its transfer flag is now cleared by the reset pin itself, and
a release flop one cycle after the synchronized reset holds that transfer's
data phase in wait states (``tas_ahb_slave``, commits ``e2270d7`` and
``47c2c3b``). Both levels were rebuilt from synthesis with it (run r09).

Release 1.1 changed the function as such an ECO. Release 1.2 is a new
base-layer revision, so its RTL carries 1.1's function (section Release 1.2)
and both levels were rebuilt from synthesis (run r13). Its RTL is frozen in
turn, and a later change to its function is again an ECO. Release 1.3 changes
one module of the top without changing the function (section Release 1.3).
Release 1.6 keeps 1.5's RTL apart from ``ID`` and is built again from
synthesis on new outlines (section Release 1.6). Release 1.7 changes the
function to repair five faults of 1.6 at its ports (Interface, section
Revisions), so it is built again from synthesis.

The outlines that the first full pass gave were fixed with the RTL and kept
through release 1.5. Release 1.6 is a later base-layer revision that narrows
the sector for area (sections Starting utilization and Release 1.6), and the
top's outline follows from the narrower sector:

.. list-table::
   :header-rows: 1

   * - outline
     - sector, 1.0 to 1.5
     - sector, 1.6
     - top, 1.0 to 1.5
     - top, 1.6
   * - die
     - 1,366.08 um by 672.84 um, 919,153 um2
     - 1,106.88 um by 672.84 um, 744,753 um2
     - an L in 2,629.92 um by 2,884.14 um (7,585,057 um2), with a 876.96 um
       by 963.90 um notch at the north-east
     - an L in 2,370.72 um by 2,884.14 um (6,837,488 um2), with a 790.56 um
       by 963.90 um notch at the north-east
   * - core
     - 1,345.92 um by 650.16 um, 875,063 um2
     - 1,086.72 um by 650.16 um, 706,542 um2
     - 6,506,003 um2 (the L)
     - 5,853,472 um2 (the L)
   * - utilization at the floorplan
     - 52.0%
     - 65.0%
     - 78.9%
     - 75.7%
   * - utilization after routing
     - 58.8% (release 1.5)
     - 71.8% (run r23)
     - 81.0% (run r09)
     - 78.4% (run r23)

The sectors and SRAMs count as macros at the top. The top's figures of 1.0
to 1.5 are run r09's, on the same outline. After routing in run r23, release
1.6's sector holds 314,766 um2 of cells and 192,533 um2 of SRAM in its
706,542 um2 core, and the top's L 649,230 um2 of cells beside 3,941,679 um2
of sectors and SRAMs. The notch is a third of each side, rounded up to whole
sites and rows (document "Floorplan"). The die-area limits of
919,200 um2 for the sector and 7,585,100 um2 for the top's bounding box hold
the outlines of 1.0 to 1.5, and the goals of release 1.6 hold its own.

Release 1.2
-----------

Release 1.0 is the build of commit ``5a06414``. Release 1.1 changed three
registers of the top in the metal and via layers of 1.0's routed top, and
both stay buildable from commit ``af21ec9``. Release 1.2 is a base-layer
revision that carries the function of 1.1 in the RTL, with ``ID`` 0x7A50_0102
(document "Interface", section Revisions). Both levels are built from the RTL
again. The sector's modules are those of 1.0 and use none of the changed
constants, so its function is unchanged.

.. list-table::
   :header-rows: 1

   * - change
     - RTL
   * - ``ID`` 0x7A50_0102
     - ``ID_VALUE`` in ``tas_ahb_slave``
   * - ``LINK_TIMEOUT`` reset value 4096, register port and core copy
     - ``LINK_TIMEOUT_RESET`` in ``tas_pkg``, which resets the register in
       ``tas_ahb_slave`` and the core copy in ``tas_config_transfer``
   * - ``TRACK_LEVEL`` bit 31, the full flag
     - the flop ``full_seen`` in ``tas_counter_bank``, set from bit 10 of
       the track level (the level never exceeds 1,024) and read into bit 31
       of the ``TRACK_LEVEL`` snapshot

The full flag adds one ``core_clk`` flop to the top, which is scanned and
stitched like any other. No spare cell carries any of the changes, so the
spares are placed and tied off again at their planned count, 152 in each
sector and 296 at the top (document "Floorplan", section Spare cells).

Release 1.3
-----------

Release 1.3 adds a 150 MHz grade. ``core_clk`` runs at 6.66 ns (150 MHz) in
it and at 7.52 ns (133 MHz) in the grade of the earlier releases, on one
layout and one GDS. The layout is closed at 6.66 ns and signed off under the
limits of both grades. Function, ports, registers, outline, partitions and
SRAMs are those of release 1.2, and ``ID`` still reads 0x7A50_0102 (document
"Interface", section Revisions).

Everything else about the clocks is unchanged: ``ahb_clk`` at 20 ns, scan
shift at 40 ns, and 225 ps of setup and 50 ps of hold uncertainty. The port
budgets keep their values in nanoseconds (hit links 3.0 ns, track input
3.4 ns, photon output 3.8 ns, register port 10 ns of 20), because the TDC
deserializers, the track interface and the output's receiver are the same
parts in both grades. The goals per cycle stay as they are: 4.0 hits and at
least 1.8 photons a cycle, at most 10 cycles from the hit port to the
photon-store write, and at most 5 cycles from the track-buffer read to a
window that is live in all four window tables. These bounds and the 16-cycle
track lead are counted in cycles, so they hold in both grades.

.. list-table::
   :header-rows: 1

   * - target of release 1.3
     - limit
   * - setup and hold in ``func`` (``core_clk`` at 6.66 ns) and ``shift``,
       slow and fast corners, sector, top and flat, without and with the
       metal fill
     - 0 ns
   * - insertion delay to any flop or SRAM clock pin
     - 5.1 ns
   * - flat skew over flops and SRAM clock pins
     - 0.8 ns, with an aim of 0.70 ns
   * - hold buffers, share of cell area
     - 8% sector, 10% top
   * - static IR drop
     - 2.0% sector, 1.0% top, 3.0% together
   * - die area
     - 919,200 um2 sector, 7,585,100 um2 top (bounding box of the L)

The measured figures are in run r15.

Every ``core_clk`` path has 0.86 ns less at 6.66 ns. The derivations of this
document are made at 7.52 ns, and those that bind give:

.. list-table::
   :header-rows: 1

   * - figure (ns, slow corner)
     - at 7.52 ns
     - at 6.66 ns
   * - period less setup uncertainty
     - 7.295
     - 6.435
   * - merge node loop, before derate (section Merge node loop)
     - 6.60
     - 5.74
   * - SRAM read path at a 0.3 ns lead, left for wire and clock derate,
       nominal and worst band (section SRAM read path)
     - 1.689, 1.439
     - 0.829, 0.579
   * - left inside, hit links, input and output
     - 3.97, 3.93
     - 3.11, 3.07
   * - left inside, track input, input and output
     - 3.57, 3.53
     - 2.71, 2.67
   * - left inside, photon output, input and output
     - 3.17, 3.13
     - 2.31, 2.27
   * - the sector's share of a channel port path (section Sector budgets)
     - 4.8
     - 3.9

The register port keeps 9.45 ns and 9.41 ns, since ``ahb_clk`` does not
change. The SRAM read path decides the lead. It is derived again for 6.66 ns
in document "Clock trees", section SRAM lead at 6.66 ns, which sets the top's
lead and register window for this release in place of those in section
Targets and skew plan. At that lead the reads keep +0.70 ns or more at
6.66 ns (run r15), so the track-buffer read stays within one cycle.

The RTL changes in one module of the top. An event counter with a one-bit
step (``tas_event_counter``) now adds a constant 1 instead of its step. At
placement at 6.66 ns (run r14), the path from the link event register
``u_registers.u_counter_bank.link_hit[25]`` into the carry chain of
``g_link[25].u_hits.count[31]`` failed by 1.728 ns, with 3.8 ns of wire and
buffers across the sector column and then 4.0 ns of carry chain. The
counter's clock gate opens only for a step or a clear, so a counter clocked
without a clear always has a step of 1, and the counts are unchanged. The
counters with a wider step (``SECTOR_DROPPED`` and ``PHOTONS_SENT``) still add
it. The sector's RTL is that of release 1.2.

The core reset keeps its minimum of 8 ``core_clk`` cycles. At 6.66 ns these
are 53.28 ns, which by themselves may hold only two ``ahb_clk`` edges, so the
minimum now rests on how long ``core_running`` stays low (section Resets).
The reset value of ``LINK_TIMEOUT`` stays 4096 cycles, which is 27.3 us at
6.66 ns (document "Interface", section Register port).

Release 1.6
-----------

Release 1.6 is a base-layer revision of release 1.5 for area, with every mask
new. Function, ports, registers, the sector's height and pitch, the heights of
the hit pins, the four sectors and 18 SRAMs, the layers and the power grid
are those of 1.5, and every target of both grades is kept. ``ID`` reads
0x7A50_0106 (document "Interface", section Revisions), which is the only
change to the RTL.

.. list-table::
   :header-rows: 1

   * - change
     - where it is derived
   * - the sector starts at 65% utilization, with a core 1,086.72 um wide
       (2,264 sites), for a die of 744,753 um2 against the goal of
       745,000 um2
     - section Starting utilization; document "Floorplan", section Sector
   * - the sector's two SRAMs stand in the core's south-east and north-east
       corners, and every east port lies between them
     - document "Floorplan", section Sector
   * - the top's outline, derived from the narrower sector: 2,370.72 um by
       2,884.14 um with a 790.56 um by 963.90 um notch, 6,837,488 um2
       against the goal of 6,850,000 um2
     - document "Floorplan", section Outline
   * - the trees behind clock gates take the smallest root that holds their
       slew and window (design review R66), and an SRAM clock buffer takes
       no tap behind a macro
     - document "Clock trees", section How the trees are built

The area goals stand in the four sign-off configurations beside the limits of
the earlier releases. The sector's clock latency is shorter than in 1.5, so
the top's tree reaches the sector pins later (document "Clock trees", section
Release 1.6). The measured figures go into the release's run record.

Release 1.7
-----------

Release 1.7 is a base-layer revision of release 1.6 with every mask new. It
repairs five faults of 1.6's function at the ports (design review R81 to R85;
document "Interface", section Revisions), and ``ID`` reads 0x7A50_0107. The
outlines, the floorplan and its settings, the clock plan, the power grid, the
registers and the top's ports are 1.6's, and every target of both grades is
kept.

.. list-table::
   :header-rows: 1

   * - change
     - where it is built
   * - the merge front is the latest time that entered the merge tree, and a
       rejoining head is also compared with the node its link feeds
     - ``tas_time_gate``, ``tas_skid`` (section Sector)
   * - a head track that waits for the 2^18 rule holds every sector but the
       one whose front is the global front
     - ``tas_window_control``
   * - the settling hold, and the closing front that takes a held item
     - ``tas_time_gate``, ``tas_close`` (section Sector)
   * - the closing global front, which idle sectors follow and close on
     - ``tas_window_control``, ``tas_close``
   * - the configuration bundle loads only two ``ahb_clk`` edges after an AHB
       reset and with no handshake in flight
     - ``tas_config_transfer`` (section Clocks and modes)

The sector gains three ports (``win_next_valid`` in, ``close_front`` and
``close_front_valid`` out, 22 pins), all on its east edge with the other
``win_*`` and ``close_*`` ports and under their port budgets. The measured
figures go into the release's run record.

Release 1.8
-----------

Release 1.8 is a base-layer revision of release 1.7 with every mask new. It
repairs two cases in which a list lost hits with the late flag clear (design
review R86 and R87; document "Interface", section Revisions), and ``ID``
reads 0x7A50_0108. The outlines, the floorplan and its settings, the clock
plan, the power grid, the registers and the top's ports are 1.7's, and every
target of both grades is kept.

.. list-table::
   :header-rows: 1

   * - change
     - where it is built
   * - the third hold rule takes the close reports of the current cycle
     - ``tas_list_assembly``, ``tas_window_control``
   * - the last hit passed, the late bit of each window, and the late flag
       from any sector's close report
     - ``tas_sector``, ``tas_window_table``, ``tas_close`` (section Sector),
       ``tas_list_assembly``
   * - ``TRACKS_LATE`` counts lists with the late flag as they are taken
     - ``tas_list_assembly``

The sector gains one port (``close_late`` out), on its east edge with the
other ``close_*`` ports. The measured figures go into the release's run
record.

Release 1.9
-----------

Release 1.9 is a base-layer revision of release 1.8 with every mask new. It
repairs two faults that follow a pause with no live sector (design review
R88 and R89; document "Interface", sections Hits, Photon lists and
Revisions), and ``ID`` reads 0x7A50_0109. The outlines, the floorplan and its
settings, the clock plan, the power grid, the registers and the ports of both
levels are 1.8's, and every target of both grades is kept.

.. list-table::
   :header-rows: 1

   * - change
     - where it is built
   * - an idle sector with no valid closing global front clears its merge
       front once its table is empty
     - ``tas_time_gate``, ``tas_sector`` (section Sector)
   * - such a sector forgets its last passed hit while no track waits
     - ``tas_sector`` (section Sector)
   * - ``ID`` 0x7A50_0109
     - ``tas_ahb_slave``

The measured figures go into the release's run record.

Release 1.10
------------

Release 1.10 is a base-layer revision of release 1.9 with every mask new. It
repairs two compares that went wrong when the times moved on 2^19 LSB or more
during a pause with no live sector while a window stayed open or a track
waited (design review R90 and R91; document "Interface", sections Hits, Photon
lists and Revisions), and ``ID`` reads 0x7A50_0110. The outlines, the
floorplan, the clock plan, the power grid, the registers and the ports of both
levels are 1.9's, and every target of both grades is kept. The sector's cells
take 68.0% of its core at the floorplan, and the utilization setting follows
(document "Floorplan"). The fill gains a last pass of the least tiles on dense
layers, which keeps the sector's global Metal2 density over the kit's 35%.
The top's Metal5, TopMetal1 and TopMetal2 fill over the sectors keeps the
fill's least space from each sector's own fill, so that no merged shape breaks
the kit's width and space rules for fill (document "Integration notes",
section Fill and density).

.. list-table::
   :header-rows: 1

   * - change
     - where it is built
   * - the anchor, and the merge front compared with its help
     - ``tas_sector``, ``tas_time_gate``, ``tas_skid`` (section Sector)
   * - an idle sector with no valid closing global front also forgets its last
       passed hit when the waiting head track starts after it
     - ``tas_sector`` (section Sector)
   * - ``ID`` 0x7A50_0110
     - ``tas_ahb_slave``

The measured figures go into the release's run record.
