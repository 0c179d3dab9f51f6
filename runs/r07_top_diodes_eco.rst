r07: diodes at the sector inputs and the first ECO
==================================================

The top's whole sign-off run on the r06 layout failed ``antenna`` on one net
into a sector (ratio 215.25 against 200 on Metal4 at ``u_sector3/cfg_valid``).
The sector's abstract states no gate area, so the router cannot judge a wire
that ends on a sector input. The global-routing stage now places a
``sg13g2_antennanp`` beside each sector input pin before routing (1,600
diodes; the held reset-tree nets take none). On the rebuilt layout sign-off
gave::

    PASS  structure    7 of 7 items passed
    PASS  antenna      ...  (only the pending row was left to match)
    fail hold/func/fast_1p32V_m40C: -0.015398 ns (at least 0),
         u_track_buffer.write_pointer[8]$_DFFE_PP0P_/Q to
         u_track_buffer.gen_bank[2].u_memory.u_low.u_macro/A_ADDR[6]
    fail slew/func/slow_1p08V_125C: 1 pins over;
         worst u_track_buffer.gen_bank[1].u_gate.u_gate/SCE 0.7542 ns (at most 0.75)

Both were mended by ``make eco-top`` (``flow/top/eco.tcl``) on the routed
database: a ``sg13g2_dlygate4sd1_1`` in front of that address pin, and the
inverter that drives the 360 um wire to the clock gate's test pin swapped
from ``sg13g2_inv_2`` to ``sg13g2_inv_8``. Only the touched nets were routed
again. A first try that put a buffer at the clock gate instead left 0.78 ns at
the new buffer's input, since the long wire was still driven by the weak
inverter.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slow unless noted)
     - r06
     - r07 before the ECO
     - r07 after the ECO
   * - setup WNS
     - +0.373 ns
     - +0.440 ns
     - +0.440 ns
   * - hold WNS (fast)
     - +0.033 ns
     - -0.015 ns
     - +0.026 ns
   * - slew over 0.75 ns
     - none
     - 1 pin (0.754 ns)
     - none
   * - antenna
     - 1 net
     - none
     - none
   * - router check (``routing``)
     - not run
     - not run
     - 6 of 6 passed
   * - flat skew (flat clock report)
     - 0.853 ns
     - 
     - 0.820 ns
   * - insertion delay (flat clock report)
     - 2.792 ns
     - 
     - 2.765 ns

``signoff run --only antenna,slack,electrical,routing,placement`` on the ECO
layout passed every item; flat timing passed in both modes at both corners
(func setup +0.466 ns, hold +0.026 ns). The flat skew still misses by 20 ps:
the earliest pin is a sector SRAM at 1.945 ns and the latest a sector
register at 2.765 ns. Not run on this layout: the top's DRC, LVS, power, IR
drop, gate simulation and equivalence.
