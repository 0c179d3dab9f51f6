r06: top reset trees, clock balance and slew
============================================

The top was rebuilt with the register port's address-phase flag back without
reset (r05), and three layout faults of r05 were taken at their cause.

* Reset fan-out. Timing repair had built the core reset's net as chains of
  single-strength buffers across the die. After the clock tree, the flow now
  removes the buffers placement put on each synchronized reset, builds a tree
  by splitting the loads by place (``sg13g2_buf_16`` nodes, ``sg13g2_buf_8``
  leaves), repairs its long wires once and holds it from timing repair. The
  core reset has 5,489 loads and 1,625 buffers, the register port's reset 89
  and 27. The worst recovery slack rose from +1.433 to +2.094 ns.
* Slew. The antenna diodes added by antenna repair pushed long nets over the
  0.75 ns limit, so design rules are repaired once more inside an incremental
  global route after it, with a 20% slew margin at the top.
* Clock balance. At global routing each early sector pin and SRAM clock buffer
  gets one buffer, sized from the global routes to meet its target.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup WNS at sign-off (slow)
     - -1.164 ns, 18 endpoints
     - +0.373 ns
   * - hold WNS at sign-off
     - +0.065 ns
     - +0.033 ns
   * - slew over 0.75 ns
     - 1 pin (6 in an intermediate layout)
     - none, worst 0.745 ns
   * - sector clock pins (slow)
     - 1.108, 1.043, 1.001, 0.948 ns
     - 1.335, 1.335, 1.299, 1.303 ns
   * - top SRAM clock pins (slow)
     - 1.580 to 1.677 ns
     - 1.957 to 2.062 ns
   * - top registers (slow)
     - 2.099 to 2.307 ns
     - 2.357 to 2.693 ns
   * - flat skew (flat clock report)
     - 0.911 ns
     - 0.853 ns
   * - insertion delay (flat clock report)
     - 2.501 ns
     - 2.792 ns
   * - flat setup / hold WNS, func mode
     - -1.205 / +0.062 ns
     - +0.449 / +0.033 ns

``signoff run signoff/tas_top.toml --only slack,electrical`` on this layout::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    figures: period_ns=7.52 setup_slack_ns=0.37312 hold_slack_ns=0.03272

The whole top run that followed had, when the session stopped it, failed two
checks::

    FAIL  structure    5 of 6 items passed
          8 unread inputs not listed under [[allow]] what = "unread_input": ahb_burst[0] ...
    FAIL  antenna      0 of 1 items passed
          net17235 on Metal4 at u_sector3/cfg_valid (ratio 215.25, at most 200.00)

The unread inputs are the AHB-Lite attributes that the register port does not
need, now listed under ``[[allow]]`` with that reason. The antenna is on a
net into a sector, whose abstract states no gate area, and needs a diode
beside each sector input before global routing. The level reports had
suggested a flat skew of 0.74 ns, but the flat clock report (``make
flat-timing clock-report``, on sign-off's parasitics of both levels) measures
0.853 ns: the top's own registers spread from 2.396 to 2.792 ns, the latest in
the track buffer, and the sector SRAM pins lead their registers by 0.559 ns.
Flat setup and hold pass in both modes at both corners. The other checks of the whole run, DRC and LVS among them,
did not finish.
