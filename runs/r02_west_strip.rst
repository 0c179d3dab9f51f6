r02: contents of the west strip
===============================

The plan puts the 32 per-link hit counters, their incrementers and read select
in a 100 um strip along the west edge, beside the hit ports. The first global
route of the placed top, with the counters in the strip and their 32-to-1
read select east of the sector column, overflowed: 808 nets crossed the sector
column, 6% of the die was over capacity, and up to 203% across the gaps
between sectors.

The first fix registered the link-counter select beside the counters, so that
one 32-bit word crosses the die (``tas_counter_bank``; a link-counter read
takes one more core cycle). We then placed the top three ways on the same
netlist:

.. list-table::
   :header-rows: 1

   * - strip holds
     - nets crossing the sectors
     - gcell edges over (tracks)
     - setup WNS (ns)
     - failing endpoints
   * - the 32 link event registers only
     - 41
     - 28 (31)
     - +0.209
     - 0
   * - counters and select, one strip buffer per entering net
     - 94
     - 168 (217)
     - -2.791
     - 78
   * - counters and select, no strip buffers
     - 486
     - 2,646 (9,357)
     - -2.968
     - 340

With the counters in the strip, the read address and the selected word both
cross the sector column, and the select gathers its bits along the whole
2.8 mm strip. The flow now keeps only the link event registers in the strip
(``flow/top/settings.tcl``), and the counters are placed with the rest of the
register block. Each net that enters the strip gets one buffer there, since
without it the ``scan_en``, reset and counter-clear trees crossed the sector
column about 130 times each. A 40 um passage east of the SRAM column removed
80 of the 121 overflowing edges of an earlier run, which sat in the 20 um
margin there.

Open: 28 gcell edges still overflow by one or two tracks. Detailed routing
has not been tried.
