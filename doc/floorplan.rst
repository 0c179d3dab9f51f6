Floorplan
=========

The top, ``tas_top``, is an L: a rectangle whose north-east corner is cut away
for the track-interface block. The four sector partitions stand in one column
along the west edge, the ten two-port SRAMs in one column along the east edge,
and the top's own logic fills the strips and channels between them. Every size
below follows from the sector's abstract, the SRAM's LEF and a few settings of
the top's flow. The flow derives the outline again on every run, so a new
sector abstract moves the outline with it.

Releases 1.0 to 1.5 kept the outlines fixed with the RTL freeze
(Specification, section RTL freeze). Release 1.6 narrows the sector for area
(section Sector), and the top's outline follows from the new abstract. The
sector's abstract from its routed layout has the same outline as the one
from its placement, on which these figures were first derived. Figures marked
*(estimate)* come from placement and are followed by the routed ones where
those differ. The sizes of the outline are release 1.6's. The figures of the
first layouts (sections Area and utilization, West strip, Placement, Routing)
were measured on the outline of releases 1.0 to 1.5.

.. image:: tas_top_place.png
   :width: 360

The picture shows the top of release 1.5.

Sector
------

The sector's core is 172 rows tall (650.16 um), a quarter of the top's sector
column less the gaps. The die adds 10.08 um each side in x and 11.34 um in y,
whole sites and tracks. The hit links enter on the west edge, and every other
port is on the east edge, where the two photon-store SRAMs (702.83 um by
136.97 um each) stand.

Derivation
~~~~~~~~~~

The requirements give 52% as the starting utilization, and releases 1.0 to
1.5 started there. At 52% about half the sector's rows stayed empty: release
1.5's routed sector held 321,708 um2 of standard cells and 192,533 um2 of SRAM
in an 875,063 um2 core (58.8%), and the cells took 49.6% of the 648,583 um2
of rows. Release 1.6 is a later revision that starts the sector at 65% to
recover that area, under two goals of the sign-off configurations: a sector
die of at most 745,000 um2 and a bounding box of the top of at most
6,850,000 um2.

The flow does not size the core from ``utilization``. The width is the
setting ``core_width`` and the height is fixed by the top, and only the
floorplan check reads ``utilization`` (within 2 points). We therefore take the
width from the area goal and set ``utilization`` to what that core gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5
   * - die height, 650.16 + 2 x 11.34 um
     - 672.84 um
     - 672.84 um
   * - widest die within the goal, 745,000 / 672.84
     - 1,107.24 um
     - 
   * - core width, whole sites of 0.48 um
     - 1,086.72 um (2,264 sites, where 2,265 give 745,076 um2)
     - 1,345.92 um (2,804 sites)
   * - die
     - 1,106.88 um by 672.84 um, 744,753 um2
     - 1,366.08 um by 672.84 um, 919,153 um2
   * - core
     - 706,542 um2
     - 875,063 um2
   * - cells with their scan twins, SRAMs, at the floorplan
     - 266,610 um2, 192,533 um2
     - 
   * - utilization at the floorplan (``utilization``)
     - 65.0% (0.65)
     - 52% (0.52)
   * - placement density (``place_density``)
     - 0.70
     - 0.62

The placer's average density is about 0.60 after scan stitching.

Release 1.10 adds the merge front's anchor and its compares to every sector
(document "Specification", section Release 1.10). Its cells take 68.0% of the
same core at the floorplan, where release 1.9's took 66.8%, so ``utilization``
reads 0.68 from release 1.10 on. The core and the die stay as derived above.

SRAMs
~~~~~

The two SRAMs stand in the core's south-east and north-east corners, flush
with the south, north and east core edges. The south one is mirrored (MX) and
the north one in R0, so that both pin edges face the 373.33 um between them
(``sram_channel``: the core's height less both SRAMs, the north one on whole
rows). The logic at the SRAM pins then has the whole space between them,
beside the east ports, and the rows west of the SRAMs run the full height of
the core.

Release 1.5 held the SRAMs at the east edge around a 120 um channel between
their pin edges, with bands of about 118 um above and below. At 65% we tried
that stack first. Its channel was congested, the SRAM clock wires ran round
the SRAMs, and the register arrivals spread over 0.31 ns after routing where
the tree had left 0.15 ns (section Results in the flow). A partial placement
blockage over the channel (at most 40%) pushed the cells into the north band,
where global routing failed with 877 nets across an edge of 466 tracks. The
corners replaced the stack.

Ports
~~~~~

The hit links keep 1.5's places on the west edge, in link order from the
south, each link's data, valid and ready together. Every east port lies
between the two SRAMs, from 5 um above the south one to 5 um below the north
one (y = 153.31 um to 516.64 um), spread evenly in this order from the south:

#. configuration, close reports, events and front (``cfg_*``, ``close_*``,
   ``evt_*``, ``front_*``);
#. ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``;
#. list-read control (``rd_beat``, ``rd_slot``, ``rd_valid``), ``core_clk``,
   ``rd_data_valid``, ``rd_data``;
#. the window broadcast (``win_*``).

In 1.5 the first two groups stood below the SRAMs, the list reads and the
clock beside their channel, and the window broadcast above them.

Results in the flow
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - after routing, the flow's own figures
     - corners (release 1.6, run r23)
     - 1.5's stack at 65% (first trial)
   * - gcell edges over the adjusted capacity, router's report
     - 0
     - 228
   * - setup WNS
     - +0.303 ns
     - +0.069 ns
   * - hold WNS, fast corner
     - +0.076 ns
     - +0.056 ns
   * - register clock arrivals
     - 1.207 to 1.375 ns, mean 1.304 ns
     - 1.438 to 1.745 ns, spread over 0.31 ns
   * - SRAM clock pins
     - 1.000 to 1.003 ns, a lead of 0.30 ns
     - wires of 697 and 1,217 um, up to 0.30 ns of slew
   * - standard-cell area
     - 314,766 um2 (1.5: 321,708 um2)
     - 325,162 um2
   * - utilization
     - 71.8%
     - 73.3%

Sign-off's figures of the release and the other trials are in its run record
(run r23).

Settings
--------

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - holds
   * - core margin
     - 20 um
     - edge pins, no ring
   * - west strip
     - 100 um
     - hit-port buffers and link event registers
   * - sector gap
     - 50 um at most
     - nothing (a plain channel)
   * - central channel
     - 200 um
     - broadcast, close-report collection, list-read muxes, clock trunk
   * - east strip
     - 180 um
     - list assembly, registers, output skid, track input
   * - east passage
     - 40 um
     - wires between the SRAM pin channels
   * - south band
     - 40 um
     - photon and AHB-Lite port logic below the output buffer
   * - SRAM pin channel
     - 80 um
     - the flops at the SRAM pins of one pair
   * - SRAM back gap
     - 10 um
     - nothing
   * - band below the notch
     - 10 um at least
     - track-input wires
   * - notch
     - a third of each side of the die
     - the track-interface block, outside the top
   * - macro halo
     - 10 um
     - nothing (pin access)

Every x is rounded up to whole sites (0.48 um) and every y to whole rows
(3.78 um), counted from the die origin, which keeps both on the Metal1 to
Metal5 tracks. The sector pitch is rounded down instead, so that no gap between
sectors is wider than 50 um.

The east passage was added after the first placement with repair. Nets between
cells in different SRAM pin channels can only cross an SRAM pair on the few
free Metal2 and Metal4 tracks over it and on TopMetal1, and with the SRAM
column flush against the core edge they are routed up the 20 um margin east
of it. On the same netlist, without the passage 80 of the 121 gcell edges
over capacity (126 of 171 tracks) lay in that margin, and with it 43 edges
(51 tracks) remained, none of them there.

Outline
-------

The width is set by the sector, the SRAM and the strips:

.. list-table::
   :header-rows: 1

   * - west to east
     - um
   * - core margin
     - 20.16
   * - west strip
     - 100.32
   * - sector
     - 1,106.88
   * - central channel
     - 200.16
   * - east column (east strip 180, SRAM 702.83, east passage 40, on the
       site grid)
     - 923.04
   * - core margin
     - 20.16
   * - die
     - 2,370.72

The sector is 259.20 um narrower than in release 1.5 (1,366.08 um), and the
die with it (2,629.92 um in 1.5). The strips and channels keep their widths.

The height is set by the sector column:

.. list-table::
   :header-rows: 1

   * - south to north
     - um
   * - core margin
     - 22.68
   * - four sectors of 672.84 at a pitch of 721.98, gaps of 49.14
     - 2,838.78
   * - core margin
     - 22.68
   * - die
     - 2,884.14

The notch is a third of each side of the die, rounded up to whole sites and
rows counted from the die origin, as the track-interface block is built to that
size:

.. list-table::
   :header-rows: 1

   * - side
     - die
     - a third
     - notch
     - inner corner
   * - width
     - 2,370.72 um (4,939 sites)
     - 790.24 um
     - 790.56 um (1,647 sites)
     - x = 1,580.16 um
   * - height
     - 2,884.14 um (763 rows)
     - 961.38 um
     - 963.90 um (255 rows)
     - y = 1,920.24 um

The core keeps its margin along the notch's inner edges, so its own inner corner
is at 1,560.00 um by 1,897.56 um. The flow derives the notch from the die and
stops if the SRAM column and the band over it do not fit below it, or if the
notch would cut into the east strip. Neither happens: the height and the SRAM
column are as in 1.5, and the notch's core edge stands 132.48 um east of the
east strip's west edge. Release 1.5's notch was 876.96 um wide, with its inner
corner at x = 1,752.96 um.

The die's bounding box is 6,837,488 um2 (7,585,057 um2 in 1.5), under the
goal of 6,850,000 um2. The track-interface block must fit 790.56 um by
963.90 um.

Below the notch the SRAM column is the south band (41.58 um on the row grid),
five pairs of two 136.97 um macros around an 82.27 um channel, four back gaps
of 10.45 um and a 10.45 um band, which ends at the core's inner corner. The
56.70 um that the taller notch needs comes out of the back gaps and the band,
three rows from each of the five, which held 21.79 um before. The back edges
carry no pins and the gaps hold no rows, so their halos may overlap. The pin
channels stay at 82.27 um, because ten SRAMs stacked with 40 um channels have
failed global routing on this kit where 80 um channels passed.

The notch is 132.48 um narrower than the east column, whose strip, SRAMs and
passage keep their widths. The core thus gains a strip of that width west of
the notch, above the SRAM column, where the central channel is 332.64 um wide
and faces ``u_sector3``. The high track-input pins enter there from the notch's
west edge. The handshake and low data pins on its south edge start 20 um east
of the inner corner (x = 1,600.16 um), beyond the west edge of the SRAM
column's halo (x = 1,597.52 um), so all 34 of them stand above the SRAM
column. In 1.5 only the twelve furthest from the corner stood there. They
were wired west along the margin and the band to the east strip, and global
routing found no gcell edge over capacity near the notch.

The die is the L polygon itself, not a rectangle with a blocked corner. Rows,
the power grid, global placement and the global router all keep out of the
notch, so it carries no blockage. A routing blockage there was tried and
touched the track-input pins, which the router's checker marked as 132 shorts.

Area and utilization
--------------------

Utilization is (standard-cell area + macro area) / core area, the core being
the L, not its bounding box. In release 1.6 the L's core is 5,853,472 um2 with
four sectors of 744,753 um2, and the top's utilization at the floorplan is
75.7%. The table below is that of the first layout, on 1.5's outline.

.. list-table::
   :header-rows: 1

   * - item
     - floorplan
     - global placement
   * - core, L-shaped
     - 6,506,003 um2
     - 6,506,003 um2
   * - sectors, 4 x 919,153 um2
     - 3,676,613 um2
     - 3,676,613 um2
   * - SRAMs, 10 x 96,267 um2
     - 962,670 um2
     - 962,670 um2
   * - standard cells
     - 19,502 (490,242 um2)
     - 29,870 (586,058 um2)
   * - utilization
     - 78.8%
     - 80.3%

The floorplan's cells are the synthesized netlist with every flop swapped for
its scan twin. The rows outside the halos offer 1,174,121 um2, so the placed
cells fill 50% of them. Placement added 10,368 cells. Timing-driven placement
inserted buffers and resized cells for 67,592 um2 (14% of the cell area), and
the repair after it added 1,324 port buffers, 2,540 tie cells (one for each
constant pin that the synthesized netlist tied to a shared net) and 808
buffers for slew, capacitance and fanout.

Macros
------

.. list-table::
   :header-rows: 1

   * - instances, south to north
     - orientation
     - place
   * - ``u_sector0`` to ``u_sector3``
     - R0
     - x = 120.48 um, sector k at y = 22.68 + 721.98 k um
   * - output buffer, then track-buffer banks 0 to 3
     - MX, R0 in each pair
     - x = 1,607.52 um (1,866.72 um in 1.5), from y = 64.26 um

Each pair is the two halves of one memory wrapper, sorted by name. The lower
macro is mirrored, so both pin edges (every signal pin is on the bottom edge in
Metal2) face the channel between them, where the flops at the SRAM pins sit.
Back edges face back edges across the 10.45 um gaps, which hold no rows. Every
macro has a 10 um halo, made of cut rows and a hard placement blockage, and
the gaps between sectors are blocked as well, so they stay plain channels.

Each sector is placed by its abstract LEF and timed by its slow timing view
(document "Sector port budgets", section Sector views).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - placed
   * - west
     - ``hit_data``, ``hit_valid``, ``hit_ready``
     - Metal3
     - each bit at the height of the same bit on its sector's west edge
   * - notch, south inner edge
     - ``trk_ready``, ``trk_valid``, ``trk_data[31:0]``
     - Metal2
     - 4 um apart, from 20 um east of the inner corner
   * - notch, west inner edge
     - ``trk_data[63:32]``
     - Metal3
     - 4 um apart, from 20 um north of the inner corner
   * - south, below the central channel
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_*``
     - Metal2
     - ``core_clk`` at the channel's middle, the rest by the pin placer
   * - south, below the east column
     - ``pho_*``, ``ahb_*``
     - Metal2
     - by the pin placer

Link k of the top enters sector k / 8, and every hit wire runs straight east
across the strip: each of the 1,088 hit pins is at the height of its sector
pin. The router's checker takes the notch for an obstruction and marks a
pin that touches its edge, so the track-input pins stop one minimum spacing
(0.21 um) short of the notch's edges. With that the checker finds no marker on
the floorplan, pins and grid included.

Power grid
----------

* Metal1 rails along the rows.
* TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, as in the sectors.
  They stop at the sectors, whose TopMetal1 holds their own straps.
* TopMetal2 straps, 5 um wide at a pitch of 76.0 um, across the whole die.
  Half the pitch goes 19 times into the sector pitch of 721.98 um within
  0.02 um, so the straps cross every sector at one offset, which the sector's
  own TopMetal2 fill keeps clear of (document "Integration notes", section
  Fill and density).
  They are the top's supply pins, since the chip joins the top there, and the
  grid has no ring.
* Over each SRAM, Metal5 straps 2 um wide at a pitch of 20 um cross its Metal4
  supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps.
* Over each sector, the TopMetal2 straps join its TopMetal1 supply pins by vias
  alone, through a macro grid with no straps of its own. The sector's abstract
  leaves its supply pins clear of obstructions, so these vias land on the pins.

Both nets pass the grid connectivity check at the floorplan. The top's share
of the static IR drop is 1% of the supply, against the sector's own 2%. It has
not been analyzed yet, since the sector's power, which crosses the top's
TopMetal2 straps, is not known before its own run.

Scan chains
-----------

Each level stitches its own chains after a first global placement, and no
chain mixes clocks or crosses a level:

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flops
   * - 4s to 4s+3
     - chains 0 to 3 of sector s, joined to the top's ports only
     - 686 or 687 each
   * - 16 to 19
     - top, ``core_clk``
     - 1,379 or 1,380 each
   * - 20
     - top, ``ahb_clk``
     - 168

The flops of one clock are split by height into one band for each of its
chains, and each band into four strips that the chain runs through west to
east and back. A chain never ends on a flop that drives only another flop's
data pin, which may be the first stage of a synchronizer. The RTL joins the
sector chains to the top's ports directly, and the flow leaves those nets as
they are.

West strip
----------

The strip holds the hit-port buffers and the 32 link event registers, which
take ``hit_valid`` and ``hit_ready`` of each link next to its pins. The group
starts from the registers that the strip patterns of the flow's settings
name, can take gate levels of their read select after them (none at present),
and then up to six levels before them that drive nothing else. It is held in
the strip during global placement and released before legalization, because
legalization keeps every other cell out of a region and would push the
strip's clock and repair buffers to the far side of the sectors, up to
1,400 um away.

Every net that enters the strip from outside and drives more than one cell
there gets one buffer in the strip, which drives all of them. Without it the
buffer trees of ``scan_en``, the reset and the counter clear were built
across the sector column with some 130 crossings each, and global routing
overflowed in the gaps between sectors, which are the only way from the strip
to the east below TopMetal2. Clock nets are left to the clock tree.

The plan put the 32 link counters (1,024 flops and their 32 clock gates) in
the strip as well, and the RTL now registers their read select so that only
one word would leave it. We placed that too, and it is worse:

.. list-table::
   :header-rows: 1

   * - strip holds
     - nets crossing the sector column
     - gcell edges over capacity (tracks)
     - setup WNS (failing endpoints)
     - strip density
   * - link event registers (the flow's setting)
     - 41
     - 28 (31)
     - +0.209 ns (0)
     - 4.8%
   * - and the counters with their select
     - 94
     - 168 (217)
     - -2.791 ns (78)
     - 47.8%
   * - the same, without the buffers for entering nets
     - 486
     - 2,646 (9,357)
     - -2.968 ns (340)
     - 47.4%

All three runs use the present RTL and floorplan, timing-driven placement,
scan and repair. The strip density counts every cell west of the sectors
after repair and legalization, port buffers included, and is held to 60% by
the check. Global routing uses Metal2 to TopMetal1, with 0.65 of Metal2, 0.5
of Metal3 and 0.15 of the layers above held back. These are the strip density
and global-routing figures that the Design review asks for under R12.

With the counters in the strip, two paths cross the sector column: the
snapshot's read address into the select (decoded east of the sectors, then
gathered along the strip's whole 2.8 mm height) and the selected word back to
the holding register. Their 78 endpoints fail by up to 2.8 ns before timing
repair. With the counters east of the sectors only the 32 event bits cross,
into the counters' 32-bit incrementers, and the worst of them meets with
0.21 ns. The previous netlist gave the same order (-1.021 ns and 153 gcell
edges against +0.037 ns and 84). The registered select then costs one cycle
of link-counter reads and no longer serves the floorplan.

Placement
---------

Global placement is timing-driven, with the sectors' slow timing views loaded.
It runs twice around the scan stitching, and is followed by a buffer at every
port, repair of slew, capacitance and fanout (buffer trees for ``scan_en`` and
the resets among them) and legalization. A global route of the placed cells
then gives the congestion figure. The report is at the slow corner with ideal
clocks, the 5% derates and the 225 ps setup uncertainty of the functional
constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - top
   * - standard cells
     - 15,370
     - 29,870
   * - scan flops, clock gates
     - 2,746, 40
     - 5,687, 171
   * - cell area
     - 286,407 um2
     - 586,058 um2
   * - utilization
     - 54.7%
     - 80.2% *(estimate)*, 81.3% routed (r08)
   * - setup WNS, TNS
     - +0.493 ns, 0
     - +0.209 ns, 0 *(estimate)*, +0.437 ns routed (r08)
   * - gcell edges over capacity
     - not routed
     - 28 of 292,000 (31 tracks)

The worst top path runs from a link event register in the strip across the
sector column into the 32-bit incrementer of its counter (+0.209 ns). Next
come the reset from the top's synchronizer into ``u_sector3`` (+0.230 ns)
and the SRAM read paths (+0.651 ns). Paths out of the sectors meet with
1.21 ns to spare. All of these rest on the sectors' timing views from
placement, which have no clock tree yet, and no timing repair has run.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, about 1% of their placed
cells. Every spare is named ``spare_<kind>_<n>`` and is placed after the second
global placement, so the chains are stitched without it and their lengths are
unchanged.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - sector
     - top
   * - ``inv``
     - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 32, 16
     - 64, 32
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - 32
     - 64
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - 32
     - 64
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 24
     - 40
   * - ``flop`` (scan flop)
     - ``sg13g2_sdfrbpq_1``
     - 16
     - 32
   * - total
     -
     - 152
     - 296

The spares stand on a grid over the core, made finer until enough of its
points fall on a row and at least the clearance away from every macro (60 um
in the sector, 45 um in the top). On 1.5's layouts the grid ended at a pitch
of 52.6 um in the sector and 54.3 um in the top. The kinds are interleaved
along the grid, so neighbouring spares differ. Legalization then moves each
spare to the nearest free sites. At the top the clearance is past the middle
of the SRAM pin channels, which stay free for the logic at the SRAM pins, and
it also keeps spares out of the 50 um gaps between sectors. The notch has no
rows and therefore no spares.

The regions below are those of release 1.5. In release 1.6 the sector has no
bands south and north of its SRAMs, and its SRAM channel of 373.33 um is more
than twice the clearance, so spares also stand in the middle of that channel.
Only the 60 um around each SRAM stays free of them.

.. list-table::
   :header-rows: 1

   * - level
     - region
     - spares
   * - sector
     - west of the SRAMs, south, middle and north thirds
     - 44, 41, 43
   * - sector
     - bands south and north of the SRAMs
     - 12, 12
   * - sector
     - channel between the SRAMs
     - 0
   * - top
     - west strip
     - 49
   * - top
     - central channel
     - 147
   * - top
     - east strip
     - 100
   * - top
     - sector gaps, SRAM pin channels and back gaps, south band
     - 0

The inputs of each spare are held low by one tie cell beside it, and the
outputs are left open. The flop's clock, data, scan and reset pins are tied as
well, so it holds 0, is no sink of the clock tree and lies on no timing path.
The combinational spares are ``dont_touch``. At the clock tree the tie
handling gives each pin of a spare flop a tie cell of its own, as it does for
every tied pin, and leaves the tie cells of the other spares in place, because
the pins of a ``dont_touch`` cell cannot be disconnected. The flops are not
``dont_touch``, since a ``dont_touch`` register stops the clock tree builder.
Each placed level grows by twice its spare count (spares and tie cells), and
all 152 sector spares are still present, tied and of their placed size in the
routed database. With the spares, global routing of the sector finds 57 gcell
edges over the adjusted capacity (137 tracks) where it found 31 (77 tracks)
without them, nearly all over the SRAMs along the east edge, and detailed
routing still ends with no violation. Keeping every spare west of the SRAMs
gave 54 edges, so the rise does not depend on where the spares stand.

Checks
------

A script holds the placed layouts and the flows' settings to the floorplan
and scan targets, and fails on a bad case of each level kept under
tests/cases/:

* sector: utilization at the start (within 2 points of the setting), SRAM
  orientations, channel and keep-out,
  pin edges and layers, supply pins, routing and grid layers, scan chains,
  and the spare flops, which must be as many as the settings give and lie on
  no chain and no clock;
* top: the L and its notch (at least a third of each side on the site and row
  grid, and at most one site and one row more), no row in the notch, hit pins
  on the west edge in link order, track-input pins on the notch's inner edges,
  all other pins on the south edge, supply pins on TopMetal2, the sectors in
  one R0 column with gaps of at most 50 um, the SRAM pairs mirrored to face
  each other across their channel, every macro inside the L, the west strip's
  width and density (at most 60%), signals on Metal2 to TopMetal1 and the grid
  on Metal1, Metal5, TopMetal1 and TopMetal2, at most 0.1% of gcell edges over
  capacity, and the chains and spare flops of both levels.

Runs
----

.. list-table::
   :header-rows: 1

   * - step
     - time, 8 threads
     - result
   * - sector views (abstract, three timing views)
     - 4 s
     - supply pins clear on TopMetal1
   * - top floorplan, macros, pins, scan flops, grid
     - 1 s
     - no macro fault, grid connected
   * - top global placement, scan, repair, global route
     - 21 s
     - as in the table above

Routing
-------

Both levels go on from global placement through the clock tree, repair at the
slow and fast corners, global routing, antenna diodes, detailed routing, fill
cells and GDS. The clock trees are in the document "Clock trees". Global
routing holds back 0.65 of Metal2, 0.5 of Metal3 and 0.15 of the layers above,
and the tracks are those of the cell grid (0.48 um by 0.42 um).

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - top
   * - standard cells, fill aside
     - 16,189
     - 32,449
   * - cell area
     - 302,805 um2
     - 619,198 um2
   * - gcell edges over the adjusted capacity
     - 31 of 35,154 (77 tracks)
     - 163 of 292,000 (132 tracks)
   * - router violations after detailed routing
     - 0
     - 0
   * - wire length
     - 1.03 m
     - 3.28 m
   * - setup WNS, routed, the router's extraction
     - +0.781 ns
     - -1.198 ns
   * - hold WNS, slow and fast
     - +0.193 ns, +0.096 ns
     - +0.211 ns, +0.077 ns

Every gcell edge over the adjusted capacity still had free tracks. The cell
counts include one tie cell for each tied pin (2,761 in the sector), which
replace the buffer chains that global placement had strung behind shared tie
cells.

The top's failing endpoints are 18 outputs ``ahb_rdata`` and ``ahb_readyout``
reached from ``ahb_resetn`` through the asynchronous clear of the address-phase
flag of the AHB-Lite slave, which gives the 10 ns input budget and the 10 ns
output budget of a 20 ns period no room for the clear-to-output arc. The
layout cannot close this path.

Sign-off also reads one pin of the top over the slew limit at the slow corner
(``rebuffer17660/A``, 0.79 ns against 0.75 ns), although the top's design-rule
repairs keep 10% of every slew limit in hand. The sector's routed layout meets
every limit without that margin.

Run times
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - sector, 8 threads
     - top, 8 threads
   * - clock tree and repair
     - 20 s
     - 29 s
   * - global route and repair
     - 6 s
     - 12 s
   * - detailed route, fill, extraction
     - 7 s
     - 25 s

The IR drop of each level is left to sign-off.
