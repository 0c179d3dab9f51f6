r04: sector to GDS and its first whole sign-off
===============================================

The sector went from placement through the clock tree, timing and hold repair
at the slow and fast corners, global and detailed routing, fill and GDS, and
the views were written again from the routed layout. The SRAM clock pins are
taken off the tree before it is built and hung on an earlier branch after it,
so that they lead the registers by about 0.5 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree
     - routed
   * - cells
     - 16,003
     - 16,232
   * - setup WNS (flow, slow)
     - +0.836 ns
     - +0.837 ns
   * - hold WNS (flow, slow / fast)
     - +0.259 / +0.100 ns
     - +0.223 / +0.091 ns
   * - hold cells, share of cell area
     - 1.4%
     - 1.9%
   * - clock at the registers (slow)
     - 1.192 to 1.311 ns
     - 1.156 to 1.299 ns
   * - clock at the SRAM pins (slow)
     - 0.721 to 0.724 ns
     - 0.640 to 0.661 ns
   * - router violations
     - 
     - 0

The first whole sign-off run failed its timing, power and drop checks on a
syntax error in the extracted parasitics and its gate simulation on a case
file that was being rewritten at the time. Two fixes came out of reading its
reports: global placement had strung 408 buffers and inverters behind tie
cells, which the router treats as constants, so 160 reset pins saw up to
1.48 ns of slew; every tied pin now gets its own tie cell (2,761 in the
sector). Design-rule repair also runs with ``scan_en`` and ``test_mode`` free
of case analysis, since under it their nets got no buffers.

The run after those fixes (``signoff run signoff/tas_sector.toml``) passed 28
of 29 checks::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.66677 hold_slack_ns=0.063384 power_mw=12.663 ...
    SIGNOFF FAIL tas_sector (not signed off): 28 passed; failed: record

``record`` fails only because ``runs/signoff.csv`` had no row for the sector
yet. The static drop was 0.053% (0.63 mV) against the sector's 2.0% share,
with the grid fed at its block pins.

The views state a clock latency from ``core_clk`` of 0.51 to 1.11 ns at the
slow corner, 0.33 to 0.76 ns typical and 0.22 to 0.55 ns fast (minimum at the
SRAM pins, maximum at the latest register).

The same layout was then run again with ``--record``, which wrote
``runs/signoff.csv``::

    SIGNOFF PASS tas_sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The sector is signed off on this layout.
