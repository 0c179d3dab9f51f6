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
clock ports, since the model would add its delay to every arc. The function
and shift SDC files source the sign-off command's port-budget procedures, which
the chip's own timing must provide or replace.

Clocks
------

The insertion delay of ``core_clk`` is measured from the top's ``core_clk``
port to every flop and SRAM clock pin. The sector's Liberty gives its
minimum latency (its SRAM clock pins) and maximum latency (its latest flop)
from its clock pin. The top's tree delays the clock pin of each sector so
that, with the sector's stated latency, its flops land in the same window as
the top's flops and its SRAM pins about 0.5 ns earlier (Specification,
section Sector latency and balancing). The four sectors are one layout, so
the same pin arrival serves all four, and the top adds delay to the taps
nearer the clock entry.

Port budgets count from the mean clock arrival at the registers, at each
corner, not from the clock port. The chip's timing of the block's ports must
use the same reference, which the clock report gives per corner. ``ahb_clk``
is asynchronous to ``core_clk``. In the ``shift`` mode both clock ports take
the 25 MHz tester clock.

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
     - 1.757 to 2.426
     - 0.344 to 0.352
     - 5.070
     - 0.782
   * - typ
     - 1.106 to 1.554
     - 0.220 to 0.225
     - 5.993
     - 0.492
   * - fast
     - 0.740 to 1.083
     - 0.153 to 0.157
     - 6.505
     - 0.326

The latencies are those of the flow's nominal extraction. The flat clock
report, on sign-off's corner extractions with derates, gives 2.775 ns as the
latest arrival at the slow corner.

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

There is one supply. The SRAMs' array supply joins VDD inside the block.
The block's static IR drop stays within 3% per rail (2.0% in a sector and
1.0% on the top grid), so the drop from the chip's pads to the block's
TopMetal2 pins is the chip's own budget.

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
     - every other pin, ``core_clk`` included

The notch in the top's north-east corner is left for the track-interface
block, which drives ``trk_*`` from there. The abstract blocks every layer over
the L only, so the notch stays free. The ``trk_*`` pins stop 0.21 um short of
the notch's edges, and their layer is kept clear from each pin to the edge.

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
   on, 1,024 cycles) do not suit.
#. Poll ``STATUS`` until bit 1 is set (the core holds the current
   configuration). ``hit_ready`` and ``trk_ready`` stay low until then.
#. Send tracks ahead of hits. Each track must be transferred at least 16
   ``core_clk`` cycles before the first hit at or after its window start on
   any link. Tracks go in non-decreasing window-start order.

A hit that reaches the block before its track does is treated as outside
that window, and the track opens late. Every later write of ``LINK_ENABLE``
or ``LINK_TIMEOUT`` takes effect when ``STATUS`` bit 1 is set again. After a
core reset alone the block sends its configuration to the core by itself,
and traffic can resume once bit 1 is set.

The link deserializers must keep every enabled link time-ordered and send a
time marker (pixel 4095) at least every 256 cycles in which the link has no
hits. A disabled link keeps ``hit_ready`` high and its items are dropped, so
it never backs up into the deserializer.
