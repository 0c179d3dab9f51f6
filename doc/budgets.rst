Sector port budgets
===================

Every port of ``tas_sector`` except the clock goes to or from a flop inside the
sector, and the matching flop at the top sits in the central channel or in the
east column. Each boundary path is therefore one flop, a wire and one flop, and
its period is split between the two levels. The budget of a port is the share
that the outside uses, written as an input or output delay in the sector's
constraints. The sector keeps the rest for its input buffer, its own wire and
the capturing flop's setup, or for the launching flop and its wire to the pin.

All budgets count from the mean clock arrival at the registers (the sign-off
helper ``at_mean_arrival``), so insertion delay cancels out, as it does at the
top. Minimum delays are 0 ns. Every input is driven by ``sg13g2_buf_4`` and
every output loaded with 20 fF, as at the top.

Top floorplan
-------------

The budgets follow from the top floorplan (Specification, section Floorplan):

* the four sectors are stacked in one column on the west side, 650 um tall and
  50 um apart, so the column is about 2,750 um tall,
* a central channel about 200 um wide runs east of the column and faces every
  sector's east edge, with the broadcast registers, the close-report
  collection, the list-read multiplexers and the clock trunk,
* the east column, about 900 um wide, holds the output buffer, list assembly
  and the register block at its south end, next to the AHB-Lite pins,
* the hit ports come straight from the top's west edge through a strip about
  100 um wide, and the reset, test and scan pins enter at the south edge,
  below the channel.

Inside the sector the hit ports are on the west edge. The configuration,
event, close-report, front, reset, test and scan ports are at the south end of
the east edge, the list-read ports and the clock beside the channel between
the two SRAMs, and the window broadcast at the north end.

Planning figures
----------------

The figures below are taken at the slow corner (1.08 V, 125 C) from the
standard-cell Liberty and the platform's wire values.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock to output of a scan flop (``sg13g2_sdfrbpq_1``)
     - 0.37 ns
   * - setup of a scan flop
     - 0.33 ns
   * - top port buffer
     - 0.2 ns
   * - repeated wire on Metal3 to Metal5, ``sg13g2_buf_8`` every 1 mm
     - 0.50 ns per mm
   * - late derate
     - 5%
   * - period less setup uncertainty
     - 6.66 - 0.225 = 6.435 ns (150 MHz), 7.52 - 0.225 = 7.295 ns (133 MHz)

One millimetre of repeated wire costs 0.27 ns of ``sg13g2_buf_8`` driving
0.18 pF and 0.19 ns of wire (Elmore delay at 2.07 ohm/um and 0.173 fF/um),
about 0.46 ns, which we round up.

The outside of an input path is the top flop's clock to output plus the wire,
and the outside of an output path is the wire plus the top flop's setup, both
with the 5% derate. Where the far end is a top register we give the top about
twice that, so that its repeaters, detours and channel crowding do not eat
into the sector's share. Where the chip's own budget is part of the path (the
hit, reset, test and scan ports) we add the top's wire and buffer to it and
round up to the next half nanosecond. The sector's share is 6.435 ns less the
budget at 150 MHz, and 0.86 ns more at 133 MHz.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - far end at the top
     - longest wire
     - outside need
     - budget
     - sector share at 150 and 133 MHz
   * - ``hit_data``, ``hit_valid``
     - in
     - chip pins, through the west strip
     - 0.15 mm
     - 3.0 + 0.3 ns
     - 3.5 ns
     - 2.9, 3.8 ns
   * - ``hit_ready``
     - out
     - chip pins, through the west strip
     - 0.15 mm
     - 3.0 + 0.3 ns
     - 3.5 ns
     - 2.9, 3.8 ns
   * - ``win_*``
     - in
     - broadcast registers in the channel
     - 1.6 mm
     - 1.23 ns
     - 2.5 ns
     - 3.9, 4.8 ns
   * - ``close_*``, ``front_*``
     - out
     - close-report registers in the channel
     - 1.6 mm
     - 1.19 ns
     - 2.5 ns
     - 3.9, 4.8 ns
   * - ``rd_valid``, ``rd_slot``, ``rd_beat``
     - in
     - list-read multiplexers in the channel
     - 1.6 mm
     - 1.23 ns
     - 2.5 ns
     - 3.9, 4.8 ns
   * - ``rd_data``, ``rd_data_valid``
     - out
     - list-read registers in the channel
     - 1.6 mm
     - 1.19 ns
     - 2.5 ns
     - 3.9, 4.8 ns
   * - ``cfg_*``
     - in
     - register block, south of the east column
     - 2.75 mm
     - 1.83 ns
     - 3.5 ns
     - 2.9, 3.8 ns
   * - ``evt_*``
     - out
     - counters, south of the east column
     - 2.75 mm
     - 1.79 ns
     - 3.5 ns
     - 2.9, 3.8 ns
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - chip pins at the south edge
     - 2.3 mm
     - 3.0 + 1.42 ns
     - 4.5 ns
     - 1.9, 2.8 ns

The longest wire of the channel groups assumes one set of registers at the
middle of the channel for all four sectors, which reaches the far end of sector
0 or sector 3 over 1.4 mm of channel and crosses the 200 um channel. Registers
placed beside each sector, as the broadcast's fan-out allows, shorten this to
0.85 mm. The ``cfg_*`` and ``evt_*`` wires run from the south end of sector 3
to the register block, across the channel and half the east column. The
reset, test and scan ports carry the chip's own 3.0 ns budget, the port buffer
and the wire up the channel to the south end of sector 3.

The budgets keep their values in nanoseconds in the 150 MHz grade, since the
top's share is set by its wires and flops, which do not change with the
period, and the chip's own budgets stay in nanoseconds. The sector's share is
ample for flops placed near their pins. The tightest is the reset group, where
1.9 ns at 150 MHz must cover the input buffer and the wire to the reset
synchronizer, or to the first flop of a chain. On the sector's first routed
layout at 6.66 ns its worst port path (``scan_in[2]`` to a scan input) kept
+0.48 ns (run r14).

Scan shift
----------

In scan shift both clock pins of the top carry the 40 ns tester clock, and
every port of the sector gets 10 ns in and out, as at the top. ``scan_en`` and
``test_mode`` are 1 by case analysis there, and 0 in functional mode.

Sector views
------------

The top places each sector by its abstract and times it by a timing view of
each corner. Both are written from the routed sector, with the clock
propagated and the wires extracted. Continuous integration, which stops at
global placement, writes them from the placed sector instead, with wires
estimated from the placed cells and an ideal clock.

The abstract blocks every layer that the sector uses, Metal1 to TopMetal1,
over the whole block, with one exception. On TopMetal1 the obstruction keeps
one minimum spacing (1.64 um) clear of every ``VDD`` and ``VSS`` strap, which
are the sector's supply pins, so that the top's vias from TopMetal2 land on
the pins and not inside an obstruction. The signal pins are on Metal3 at the
west and east edges.

Each timing view is written in a session of its own, since with several
corners loaded every view gets the slow corner's clock to output. The
constraints for the views define the clock, the maximum transition and
``test_mode`` at 0, and nothing else. A driving cell would be counted into
every arc of the model, and the top applies its own derates and uncertainty.
``scan_en`` stays free, so that the views hold the arcs of scan shift and of
functional mode. ``test_mode`` is held at 0 because the scan bypass of the
reset synchronizer would otherwise appear as a 3.9 ns setup time at the
``core_rst_n`` pin in functional mode. That bypass is timed in the sector's
own shift mode, against the 10 ns budget.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - clock latency stated, min and max
     - minimum period in the view
   * - ``tas_sector_slow.lib``
     - 1.08 V, 125 C
     - 0.69, 1.27 ns
     - 6.09 ns
   * - ``tas_sector_typ.lib``
     - 1.20 V, 25 C
     - 0.45, 0.84 ns
     - 3.84 ns
   * - ``tas_sector_fast.lib``
     - 1.32 V, -40 C (SRAM -55 C)
     - 0.31, 0.59 ns
     - 2.55 ns

The minimum latency is that of the SRAM clock pins and the maximum that of
the latest register, both at the smallest clock slew of the tables (views of
run r09). The
document "Clock trees" has the trees behind them.

Checks
------

The budgets stand in the sector's constraints of both modes, and as port
entries of the sector's sign-off configuration, which hold the constraints to
them. The Specification (section Sector budgets) lists the same figures. The top's
constraints do not repeat them: the top times each sector through its timing
model, so a sector that meets these budgets leaves the top the time shown
above. Flat timing across both levels is still needed to confirm the split.
