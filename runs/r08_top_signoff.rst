r08: sector clock trim and the top's whole sign-off
===================================================

On r07 the flat clock report missed its skew limit by 20 ps (0.820 ns against
0.8). The sector pins sat at 1.300 ns (``u_sector0``, ``u_sector1``) and
1.361 ns (``u_sector2``, ``u_sector3``) on the extracted wires. Global routing
had given the two later ones a ``sg13g2_buf_16`` each to catch up, and the
smallest step a buffer gives at the slow corner (about 0.1 ns) overshot.
Within one sector the SRAM pins and the latest register lie 0.766 ns apart,
so the 0.06 ns between the sector pins was the whole miss.

The ECO (``flow/top/eco.tcl``) now reads the routed top's extraction and trims
the sector pins before its other edits. The buffers whose fanout cone holds
only sector pins are resized, every combination of four sizes tried, until
each group of pins lies closest to the latest pin with its slew under
0.12 ns::

    clock trim: u_sector0/core_clk at 1.300 ns, slew 0.089 ns
    clock trim: u_sector2/core_clk at 1.361 ns, slew 0.054 ns
    clock trim: clkbuf_6_3__f_core_clk sg13g2_buf_8 -> sg13g2_buf_16
    clock trim: clkbuf_5_3_0_core_clk sg13g2_buf_16 -> sg13g2_buf_4
    clock trim: u_sector0/core_clk now 1.355 ns, slew 0.088 ns

Only the two resized cells moved (every other cell was held in place through
legalization), and only their nets were routed again.

The first whole run of the top on r07, without DRC, failed ``crossings`` alone:
97 crossings had no entry. The configuration now lists the seven handshake and
state bits through two-stage synchronizers and the four held buses
(configuration bundle, command, snapshot word address, snapshot data) as
qualified by them.

Sign-off on the trimmed layout::

    PASS  crossings    7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1912 s
            note: density was not checked
    SIGNOFF PASS tas_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - sector pins, nominal extraction
     - 1.300, 1.299, 1.361, 1.363 ns
     - 1.355, 1.355, 1.361, 1.363 ns
   * - flat skew, slow (flat clock report)
     - 0.820 ns
     - 0.780 ns
   * - insertion delay, slow (flat clock report)
     - 2.765 ns
     - 2.775 ns
   * - setup WNS, top sign-off
     - +0.440 ns
     - +0.437 ns
   * - hold WNS, top sign-off (fast)
     - +0.026 ns
     - +0.021 ns
   * - flat setup and hold, func
     - +0.466, +0.026 ns
     - +0.438, +0.021 ns
   * - static IR drop, top
     - not measured
     - 0.090% (1.08 mV)
   * - power on the bench's workload
     - not measured
     - 77.25 mW, of which 57.45 mW in macros (the sectors at 12.66 mW each)
   * - top sign-off verdict
     - not run whole
     - ``SIGNOFF PASS``, recorded in ``runs/signoff.csv``

``make signoff`` from a clean checkout of commit ``a23368c`` then rebuilt
both levels with eight threads and gave the same DEF files, byte for byte,
``SIGNOFF PASS`` at both levels with the record check passing, and a pass from
every one of the project's own checks (scan shift, four-state reset, IR split,
flat timing, clock report), in 44 minutes::

    SIGNOFF PASS tas_sector: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS tas_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    CLOCK REPORT PASS: SRAM clock pins PASS, insertion delay PASS, flat skew PASS, ...

The lock check has nothing to compare in a checkout on its own, and passes in
the working tree.

The IR split (``make ir-split``) passes: 0.053% in the sector and 0.090% at
the top, 0.143% together against 3%. The sector's figures are from r04; the
sector was not rebuilt for this run.

The kit's antenna deck counts a driver that only a higher metal joins, so it
can pass a net into a sector that the router's check cannot judge either. A
stricter copy of that deck, edited at run time so that it stops counting such
drivers, was run by hand on the top's GDS (sectors included) and reported no
violation in 24 minutes. The changed deck is not
part of the repository or of ``make signoff``.

Not checked here: metal and active density. Sign-off notes that density was
not checked, and no fill beyond filler cells is drawn.
