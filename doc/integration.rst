Integration notes
=================

Kannur-TAS is delivered as one hardened block, ``tas_top``, which contains
four placements of the hardened sector partition ``tas_sector``. Ports,
registers and behaviour are in the document "Interface", and sizes and
budgets in the document "Specification". Figures of the built design
(latencies, slacks, areas) come from the runs recorded under runs/.

Deliverables
------------

The Makefile builds every view from a clean checkout, and ``make handoff``
collects them in ``build/handoff`` with a manifest that gives each file's
content, checksum and the layout or sign-off run it was written from.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - content
   * - GDS
     - top
     - ``tas_top`` with the sectors as references
   * - GDS
     - flat
     - ``tas_top`` with the four sectors merged in
   * - LEF
     - sector, top
     - abstract with pins and obstructions by layer, the top's L outline on
       the ``OVERLAP`` layer
   * - Liberty
     - sector, top
     - one file per corner (slow, typ, fast), stating the minimum and maximum
       latency from each clock pin (``core_clk``, and ``ahb_clk`` at the top)
   * - netlist
     - sector, top
     - routed netlists with scan chains stitched, fill cells and antenna
       diodes included, and for the top also a copy without them
   * - SPEF
     - sector, top
     - the layout flow's extraction of the routed layout, nominal RC
   * - SDC
     - sector, top
     - one set per mode, ``func`` and ``shift``
   * - clock report
     - flat
     - arrival at every flop and SRAM clock pin (early and late, slow and
       fast corners), insertion delay, flat skew and hold-buffer area per
       level

The timing views are written from constraints without a driving cell on the
clock ports, since the model would add its delay to every arc. The hand-off SDC
of each mode is written from the routed layout, so the port budgets that count
from the mean clock arrival name the register clock pin nearest that mean
(``-reference_pin``) and need no procedure of the project's own.

Clocks
------

The insertion delay of ``core_clk`` is measured from the top's ``core_clk``
port to every flop and SRAM clock pin. The sector's Liberty gives its
minimum latency (its SRAM clock pins) and maximum latency (its latest flop)
from its clock pin. The top's tree delays the clock pin of each sector so
that, with the sector's stated latency, its flops land in the same window as
the top's flops and its SRAM pins about 0.3 ns earlier (Specification,
section Sector latency and balancing). The four sectors are one layout, so
the same pin arrival serves all four, and the top adds delay to the taps
nearer the clock entry.

The block's own timing drives every input, the clock ports included, from a
``sg13g2_buf_4``. At the slow corner that gives a transition of about 0.07 ns
at ``core_clk`` and 0.055 ns at ``ahb_clk``, and the chip's tree should deliver
no slower an edge. The stated latencies assume that edge.

Port budgets count from the mean clock arrival at the registers, at each
corner, not from the clock port. The chip's timing of the block's ports must
use the same reference, which the clock report gives per corner. ``core_clk``
runs at 7.52 ns, or at 6.66 ns in the 150 MHz grade of release 1.3, with the
same port budgets in nanoseconds. ``ahb_clk`` is asynchronous to
``core_clk``. In the ``shift`` mode both clock ports take the 25 MHz tester
clock.

Reading the views
-----------------

``make handoff-check`` reads the top's abstract and each corner's Liberty in a
fresh session, checks that they name the same 1,362 signal pins, and times a
small wrapper (``tests/handoff/tas_top_wrapper.v``) that registers four inputs
and four outputs of ``tas_top`` on ``core_clk`` (7.52 ns) and ``ahb_clk``
(20 ns). The setup and hold of each port count from the clock at the block's
pin, while the block's registers see it after the stated latency. The chip's
tree must therefore reach its own registers that much later, as a tree that
takes the block's clock pins as sinks with their insertion delay does. With
the wrapper's registers clocked at the port, the hold of the registered inputs
fails by up to 1.28 ns at the slow corner. With them at the midpoint of the
stated latency, every port passes at every corner.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` latency (ns)
     - ``ahb_clk`` latency (ns)
     - worst setup (ns)
     - worst hold (ns)
   * - slow
     - 1.776 to 2.286
     - 0.367 to 0.382
     - 5.058
     - 0.758
   * - typ
     - 1.103 to 1.450
     - 0.236 to 0.250
     - 6.032
     - 0.474
   * - fast
     - 0.730 to 0.974
     - 0.164 to 0.177
     - 6.564
     - 0.315

These are release 1.2's views (run r13). From release 1.2 on the latencies
are those of sign-off's extraction, scaled for each view's corner, without
derates. The flat clock report, with the derates, gives 2.460 ns as the
latest arrival at the slow corner.

Resets
------

Both resets are active low and asserted asynchronously, with both clocks
running. Each is released through a two-stage synchronizer of its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - release
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - at any time; the core leaves reset on the third ``core_clk`` edge after
       it
   * - ``ahb_resetn``
     - 4 ``ahb_clk`` cycles
     - synchronous to ``ahb_clk``, within the 10 ns input delay of the port

A master released by the same ``ahb_resetn`` may start a transfer in the first
cycle after the reset. The block takes its address phase and answers with two
wait states (``ahb_readyout`` low, OKAY) before the transfer completes as any
other does (document "Interface", section Resets). While ``ahb_resetn`` is low,
``ahb_readyout`` is high and the response is OKAY. In test mode
(``test_mode`` high) both reset pins reach the registers directly.

Scan and test mode
------------------

The top has 21 scan chains, ``scan_in[N]`` to ``scan_out[N]`` on the south
edge. Chains 0 to 15 run through the sectors, four a sector (chains 4s to
4s+3 are those of ``u_sector<s>``). Chains 16 to 19 hold the top's
``core_clk`` flops and chain 20 its ``ahb_clk`` flops.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 0 to 15
     - 686 or 687 each, 2,746 a sector
     - ``core_clk``
   * - 16 to 19
     - 1,380 each, 5,520 in all
     - ``core_clk``
   * - 20
     - 169
     - ``ahb_clk``

For shift, ``test_mode`` and ``scan_en`` are held high and both clock ports
take the tester clock, timed at 25 MHz (the ``shift`` mode's constraints).
``test_mode`` also opens every clock gate's test input and bypasses the reset
synchronizers. In functional mode both must be held low. The spare flops
(``spare_flop_<n>``) are on no chain.

Supplies and layers
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - power grid
     - signal layers
   * - sector
     - VDD, VSS on TopMetal1
     - Metal5 and TopMetal1
     - Metal1 to Metal5
   * - top
     - VDD, VSS on TopMetal2
     - TopMetal1 and TopMetal2, joined to the sectors' TopMetal1 pins
     - Metal1 to TopMetal1

There is one supply, VDD and VSS, joined on the top's TopMetal2 straps. The
SRAMs' array supply joins VDD inside the block. The block's share of the
static IR-drop limit is 3% per rail, 2.0% inside a sector and 1.0% on the top
grid, since their drops add. Sign-off measured 0.069% in a sector and 0.086% on the top grid, 0.156% together (run r09). The drop from the
chip's pads to the block's TopMetal2 pins is not part of that share and is the
chip's own budget, with the block's pins taken as its sinks.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
   * - top
     - west
     - ``hit_*``, link 0 at the south end
   * - top
     - inner edges of the notch
     - ``trk_*``
   * - top
     - south
     - ``pho_*``, ``ahb_*``, ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
   * - sector
     - west
     - ``hit_*``, link 0 at the south end
   * - sector
     - east
     - every other pin, ``core_clk`` included, between the two SRAMs from
       release 1.6

The notch in the top's north-east corner is left for the track-interface
block, which drives ``trk_*`` from there. In release 1.6 it is 790.56 um wide
and 963.90 um tall, a third of each side of the 2,370.72 x 2,884.14 um
bounding box rounded up to the site and row grid, and its inner corner is at
(1,580.16, 1,920.24) um from the die origin. The track-interface block must
fit 790.56 um by 963.90 um, with its pins on its south and west edges facing
the block's ``trk_*`` pins. Up to release 1.5 the notch was 876.96 um wide in
a 2,629.92 um bounding box, with its inner corner at (1,752.96, 1,920.24) um,
so a block built to that width no longer fits. The abstract blocks every
layer over the L only, so the notch stays free. The ``trk_*`` pins stop
0.21 um short of the notch's edges, and their layer is kept clear from each
pin to the edge.

Start-up sequence
-----------------

After power-up, software and the surrounding logic must:

#. Start both clocks with ``scan_en`` and ``test_mode`` at 0.
#. Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles and
   ``ahb_resetn`` low for at least 4 ``ahb_clk`` cycles, with the clocks
   running, then release both in either order.
#. Poll ``STATUS`` until bit 0 is set (the core is out of reset). Core-domain
   registers answer ERROR until then, and ``STATUS`` itself does not.
#. Write ``LINK_ENABLE`` and ``LINK_TIMEOUT`` if the reset values (all links
   on, 4,096 cycles) do not suit.
#. Poll ``STATUS`` until bit 1 is set (the core holds the current
   configuration). ``hit_ready`` and ``trk_ready`` stay low until then.
#. Send tracks ahead of hits. Each track must be transferred at least 16
   ``core_clk`` cycles before the first hit at or after its window start on
   any link. Tracks go in non-decreasing window-start order.

A hit that reaches the block before its track does can miss that window, and
the list then carries the late flag. Every later write of ``LINK_ENABLE``
or ``LINK_TIMEOUT`` takes effect when ``STATUS`` bit 1 is set again. After a
core reset alone the block sends its configuration to the core by itself,
and traffic can resume once bit 1 is set.

The link deserializers must keep every enabled link time-ordered and send a
time marker (pixel 4095), with the link's current time, at least every 256
cycles in which the link has no hits. A disabled link keeps ``hit_ready`` high
and its items are dropped, so it never backs up into the deserializer.

A link that sends no item for ``LINK_TIMEOUT`` cycles (4,096 after reset,
30.8 us at 133 MHz and 27.3 us at 150 MHz) is taken as silent and left out of
the merge, so a link that breaks the marker rule holds its sector's merge
until then. Software must write ``LINK_TIMEOUT`` for a link whose gaps are
longer than the default's span (document "Interface", section Register
port).

Spare cells
-----------

Each level carries about 1% of its cells as spares for metal-only changes:
inverters, NAND, NOR, mux and scan flops, named ``spare_<kind>_<n>``, with
every input tied low by a ``sg13g2_tielo`` named ``tie_spare_<kind>_<n>``
(document "Floorplan", section Spare cells). The sector has 152 and the top
296, every one of them tied off in releases 1.2 and 1.3. Release 1.4 uses
``spare_mux2_0`` and the tie-low net of ``spare_inv_1`` at the top.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what changed for chip integration
   * - 1.0
     - ``5a06414``
     - first release
   * - 1.1
     - ``af21ec9``
     - the top's metal and via layers: three registers (document
       "Interface", section Revisions), 18 spares used, core chain 17 one flop
       longer
   * - 1.2
     - the README names it
     - every mask of both levels, with 1.1's function in the RTL
   * - 1.3
     - the README names it
     - both levels laid out again at 6.66 ns, with a 150 MHz grade beside
       133 MHz on the same GDS
   * - 1.4
     - the README names it
     - the top's metal and via layers: ``ID`` 0x7A50_0104 and one reset net
       of the core tree routed again at wider spacing
   * - 1.5
     - the README names it
     - every mask of both levels: idle registers behind new clock gates,
       ``ID`` 0x7A50_0105, reset nets under spacing rules, the function of
       1.4
   * - 1.6
     - the README names it
     - every mask of both levels for area: a narrower sector, a smaller top
       outline and notch, ``ID`` 0x7A50_0106, the function of 1.5
   * - 1.7
     - the README names it
     - every mask of both levels: five repairs of the function (document
       "Interface", section Revisions), ``ID`` 0x7A50_0107, 1.6's outlines

Releases 1.0 and 1.1 are rebuilt by ``make signoff`` from a checkout of
``af21ec9``, releases 1.3 and 1.4 from a checkout of ``41941b5``. Release 1.2 is rebuilt from scratch, so chip integration takes
every view again from ``build/handoff`` of release 1.2, none from 1.1:

.. list-table::
   :header-rows: 1

   * - view
     - why it changed
   * - sector abstract and Liberty, three corners
     - the sector's clock latency is 0.96 to 1.33 ns at the slow corner
       (0.69 to 1.27 ns in 1.0 and 1.1), 0.62 to 0.84 ns typical and 0.43 to
       0.57 ns fast, since its SRAM pins now lead by 0.3 ns and its views are
       written on sign-off's extraction (document "Clock trees", section
       Sector views)
   * - top abstract
     - written again from the new layout; the outline, notch, pins and pin
       order come from the same floorplan scripts and settings as in 1.0,
       but the file was not compared with 1.0's
   * - top Liberty, three corners
     - ``core_clk`` latency 1.776 to 2.286 ns at the slow corner (table
       above), with new port timing
   * - netlists, SPEF, SDC of each mode, top and flat GDS
     - new placement, clock trees and routing on both levels; the spares are
       tied off again and the full flag is an ordinary register
   * - scan chains
     - the top's core chains 16 to 19 hold 1,380 flops each and its
       register-port chain 169, so test patterns are generated again

Release 1.3 is built again from synthesis and closed at 6.66 ns, and one GDS
serves both grades. Function, ports and outline are those of 1.2, but every
view comes from the new layout, so chip integration takes them all again from
``build/handoff`` of release 1.3. The figures are run r15's.

.. list-table::
   :header-rows: 1

   * - what chip integration takes again
     - why
   * - the sector's clock latency at each corner
     - the sector is laid out again at 6.66 ns. Its views state 0.99 to
       1.36 ns at slow, 0.67 to 0.88 ns at typical and 0.48 to 0.62 ns at
       fast (1.2: 0.96 to 1.33 ns at slow)
   * - sector and top abstracts
     - written again from the new layouts, on 1.2's outlines and notch. The
       sector's 539 pins are where they were in 1.2. At the top, 143 of the
       1,364 pins moved within their groups' windows on the south edge (the
       register port, the photon output, ``core_rst_n``, ``scan_en`` and
       ``test_mode``), by up to 142 um, since the pin placer orders them by
       the new placement
   * - sector and top Liberty, three corners
     - ``core_clk`` latency and port timing of the new layouts
   * - SDC of each mode, ``func`` and ``shift``, at both periods
     - the constraints take ``core_clk``'s period from the grade, 6.66 ns or
       7.52 ns. ``ahb_clk`` (20 ns), the shift clock (40 ns) and every port
       budget are the same in both. The chip is timed with the set of the
       grade it uses. The hand-off holds ``tas_top_func.sdc`` and
       ``tas_top_shift.sdc`` at 6.66 ns, and ``tas_top_func_133.sdc`` and
       ``tas_top_shift_133.sdc`` at 7.52 ns, and the same for the sector
   * - netlists, SPEF, top and flat GDS, scan patterns
     - new synthesis, placement, clock trees and routing on both levels
   * - the ``LINK_TIMEOUT`` default
     - still 4,096 cycles, which is 27.3 us at 150 MHz against 30.8 us at
       133 MHz. Software writes ``LINK_TIMEOUT`` where a link's gaps are
       longer (at least 4,505 cycles for 30 us at 150 MHz)
   * - latency at the ports
     - none. Every bound in cycles (hit port to photon-store write, window
       path, track lead) holds in both grades, and the bench's latency
       assertion holds at both periods (run r15)

Release 1.4 is a metal-only change of 1.3's top. The sector, its GDS and its
views are 1.3's, and so are the top's cells, places, clock tree, outline, pins
and port budgets. Its hand-off (``make handoff-1-4``) holds the top's views of
1.4 beside 1.3's abstract and pin list, with a manifest. The figures are run
r17's. Run r18 wrote the hand-off again from one clean ``make signoff``:
the same layout database, Liberty views and SDC, and a SPEF equal but for its
date line; it was read back at three corners.

.. list-table::
   :header-rows: 1

   * - what chip integration takes again
     - why
   * - ``ID``
     - reads 0x7A50_0104 (0x7A50_0102 on 1.2 and 1.3)
   * - top netlists and SPEF
     - the ``ID`` read gates of ``ahb_rdata[1]`` and ``[2]`` use two spares,
       and the wires of the changed nets and of the neighbours that the router
       moved are new (run r17 lists them)
   * - top Liberty, three corners
     - written again from 1.4's layout. ``ahb_rdata[2]`` passes one more
       cell, and the latencies are 1.3's within the figures of run r17
   * - SDC of each mode at both periods
     - written again from 1.4's database, from the same constraints
   * - top and flat GDS
     - metal and via layers only. The mask comparison finds every base layer,
       instance and child cell unchanged
   * - scan patterns
     - the chains, their order and lengths are 1.3's, but the logic of the
       two read-data bits changed, so patterns are generated again from 1.4's
       netlist

Chip integration keeps 1.3's sector views, top abstract and pin list.

Release 1.5 is laid out again at both levels from new RTL with the function,
ports, registers, outline and notch of 1.4, so chip integration takes every
view again from ``build/handoff`` of release 1.5. The figures are run r20's.

.. list-table::
   :header-rows: 1

   * - what chip integration takes again
     - why
   * - ``ID``
     - reads 0x7A50_0105
   * - the sector's clock latency at each corner
     - 75 clock gates where 1.4 had 40, and a new tree. Its views state 1.03
       to 1.40 ns at slow, 0.65 to 0.89 ns at typical and 0.44 to 0.61 ns at
       fast (1.4: 0.99 to 1.36, 0.67 to 0.88 and 0.48 to 0.62 ns)
   * - the sector's latency figures in cycles
     - unchanged for a hit that is never held (8 of 10 cycles, hit port to
       store write); a held hit is now bounded at 9 cycles from the edge that
       ends its hold (Specification, section Hit path)
   * - sector and top abstracts
     - written again from the new layouts, on the same floorplan scripts,
       outlines and notch
   * - sector and top Liberty, three corners
     - ``core_clk`` latency and port timing of the new layouts
   * - netlists, SPEF, SDC of each mode at both periods, top and flat GDS
     - new synthesis, placement, clock trees and routing on both levels
   * - scan patterns
     - the chains hold as many flops as in 1.4, stitched again by place.
       The 75 gates of each sector and 175 of the top open in shift through
       ``scan_en``, and the netlists are new, so patterns are generated again

Release 1.6 is laid out again at both levels for area, with the function,
ports, registers, port budgets and both grades of 1.5, the same sector height
and pitch and the same heights of the hit pins. The outlines are smaller, so
chip integration takes every view again from ``build/handoff`` of release 1.6.
Its measured figures go into the release's run record.

.. list-table::
   :header-rows: 1

   * - what chip integration takes again
     - why
   * - ``ID``
     - reads 0x7A50_0106
   * - the block's outline and the notch
     - the bounding box is 2,370.72 um by 2,884.14 um (2,629.92 um wide in
       1.5), and the notch 790.56 um by 963.90 um with its inner corner at
       (1,580.16, 1,920.24) um. The track-interface block must fit
       790.56 um by 963.90 um (section Pin sides)
   * - pin coordinates
     - the sector's east pins moved, all of them now between its two SRAMs.
       The top's pins are derived again from the new outline: the hit pins
       keep their heights on the west edge, the track-input pins follow the
       notch's inner corner, and the south pins are placed again on the
       narrower edge. Every coordinate comes from the abstract of 1.6's
       hand-off, not from 1.5's pin list
   * - sector and top abstracts
     - written from the new layouts, with the new outlines, pins and
       obstructions
   * - sector and top Liberty, three corners
     - ``core_clk`` latency and port timing of the new layouts. The sector's
       latency is shorter than in 1.5 (document "Clock trees", section
       Release 1.6)
   * - netlists, SPEF, SDC of each mode at both periods, top and flat GDS
     - new synthesis, placement, clock trees and routing on both levels
   * - scan patterns
     - the chains are stitched again by place on the new layouts, so patterns
       are generated again

Release 1.7 repairs five faults of 1.6's function and is laid out again at
both levels from synthesis, with 1.6's outlines, floorplan settings, top
ports, registers, port budgets and both grades. Chip integration takes every
view again from ``build/handoff`` of release 1.7.

.. list-table::
   :header-rows: 1

   * - what chip integration takes again
     - why
   * - ``ID``
     - reads 0x7A50_0107
   * - sector and top abstracts, netlists, SPEF, SDC of each mode at both
       periods, Liberty at three corners, top and flat GDS
     - new RTL, synthesis, placement, clock trees and routing on both levels.
       The sector has three more ports on its east edge (``win_next_valid``,
       ``close_front``, ``close_front_valid``), inside the top
   * - scan patterns
     - the chains are stitched again on the new layouts

Fill and density
----------------

Both GDS files carry the kit's fill, so the chip must not fill over the
block again. We fill in the top cell of each level, after the DEF has been
streamed: Activ and GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2. Sizes,
spaces and keep-outs are the kit's, read from its rule decks at every run
(``flow/common/fill.py``). Each layer takes the kit's tile first and then
narrower tiles in what is left.

Every fill shape keeps its rule's distance from the drawn shapes of its own
layer (0.42 um on Metal1 to Metal5, 3 um on the top metals), and Activ and
GatPoly also keep theirs from contacts, gates, wells and implants. Activ and
GatPoly never lie over a cell, filler cells included, so they only fill the
core margins and the gaps around the macros. The fill also keeps its
distance from the die edge, so it never comes close to a neighbour's.

.. list-table::
   :header-rows: 1

   * - level
     - kept clear
     - filled over them
   * - sector
     - the two SRAMs, on the layers that they draw; the top's TopMetal2 straps
     - Metal5, TopMetal1 and TopMetal2 (the SRAM ends on Metal4)
   * - top
     - the four sectors and ten SRAMs, the notch
     - Metal5, TopMetal1 and TopMetal2, each clear of a sector's own fill of
       the layer by the fill's least space (0.42 um on Metal5, 3 um on the
       top metals)

The top's TopMetal2 supply straps (5 um wide, VDD and VSS 38 um apart at a
pitch of 76.0 um) cross the sectors. Half the pitch goes 19 times into the
sector pitch of 721.98 um within 0.02 um, so the straps cross all four sectors
at one offset. ``scripts/strap_lanes.py`` reads the straps from the top's
floorplan and gives their place over the sector, and the sector's TopMetal2
fill keeps 3 um from them, as from drawn metal. The sector's GDS is therefore
made after the top's floorplan. A change of the top's strap pitch or of the
sector pitch must keep that ratio. Density at the top is measured over the L,
since the top's GDS carries the outline on the kit's prBoundary layer.

Metal2 and Metal3 of the sector stay under 35% with the kit's tile space of
1.2 um, so they take the kit's tile at the least space of 0.42 um.

Tiles placed over a block merge with the block's own fill wherever they
overlap it or come within the fill's space, and the merged shapes break the
kit's width and space rules for fill. The fill over a block therefore keeps
the fill's least space from the block's fill of the same layer, as from its
drawn metal. ``make fill-rules`` runs the kit's rules for fill on both GDS
files and fails on any marker: the fill tables of the kit's main deck, and
the fill rules of its extra deck (``sg13g2_maximal.drc``), which hold the
least width and space of fill. Sign-off's ``drc`` of the top takes each
sector as a black box, not checked inside, so it does not hold the top's fill
over a sector against the sector's own, and a release's sign-off of a design
over 10,000 cells leaves the extra deck out. Run whole on the top, the extra
deck had not finished its first rule after 20 minutes, so a copy of it cut at
run time to its layer inputs and its nine fill blocks stands in. Both levels
take about three minutes.

Densities from the kit's density deck, as sign-off ran it on run r09:

.. list-table::
   :header-rows: 1

   * - layer
     - kit's limits
     - sector
     - top, over the L
   * - Activ
     - 35 to 55%
     - 36.3%
     - 36.8%
   * - GatPoly
     - at least 15%
     - 22.3%
     - 20.8%
   * - Metal1
     - 35 to 60%
     - 43.1%
     - 43.4%
   * - Metal2
     - 35 to 60%
     - 40.9%
     - 38.5%
   * - Metal3
     - 35 to 60%
     - 39.9%
     - 38.7%
   * - Metal4
     - 35 to 60%
     - 38.6%
     - 38.8%
   * - Metal5
     - 35 to 60%
     - 39.8%
     - 47.1%
   * - TopMetal1
     - 25 to 70%
     - 45.3%
     - 48.0%
   * - TopMetal2
     - 25 to 70%
     - 30.6%
     - 51.6%

The top also meets the kit's local rules (at least 25% in any 800 um window)
inside the L, but the deck flags the windows that reach into the notch, since
it counts them at their whole area. Those rules (AFil.g2, M1Fil.h to M5Fil.h)
stand in ``signoff/pending`` with a ``tool:`` reason, and ``make
density-windows`` holds each flagged window to its limit over the part inside
the L, as the deck's own report gives it (29 to 44% on run r09).

Sign-off extracts its parasitics from the DEF, which holds no fill, so its
timing is that of the unfilled layout. ``make fill-timing`` times both levels
and the flat design again with each level's fill added to its extraction as
shapes of the ground net, which bounds the effect of the floating fill from
above (document "Flat timing", section Timing with metal fill). On run r09 the
fill costs up to 0.27 ns of setup at the slow corner, and the worst
slack with fill is +0.067 ns for setup and +0.053 ns for hold. The top's
ECO repairs setup to a margin of 0.45 ns on its extracted wires for this
reason. The chip must not add fill over the block, since its timing was closed
with this fill.

Known weaknesses
----------------

* Mutant 109 of the sector's sign-off draw (bit 1 of a link's silence count
  where it holds at its top) survives; it changes no port (document
  "Verification"). Mutant 9 of the top's draw survived up to release 1.2 and
  is caught from 1.3 on.
* The SRAM macro's cycle time at 6.66 ns is checked by no tool, since its
  Liberty gives no minimum period.
* Mutant 109 of the sector's draw (bit 1 of a link's silence count where it
  holds at its top) survives. It can change only the cycle in which a
  timeout written after 65,535 idle cycles takes effect, which the Interface
  leaves open.
* The latency assertion of the ``latency`` run checks only hits whose path
  is empty.
* The top is larger than its first plan: about 30,000 placed cells against
  11,000 (document "Specification", section Top size).
* The flow's own extraction uses the platform's via resistance of 2 ohm a
  cut, where the kit's LEF and sign-off use 20. The sector's SRAM clock trim
  corrects for it; the rest of both layouts is timed on it until sign-off.
