Flat timing
===========

Each level of Kannur-TAS is signed off on its own, and the top sees a sector
only through its timing view. Flat timing links the routed top with four copies
of the routed sector, reads each level's extracted parasitics, and propagates
``core_clk`` and ``ahb_clk`` through the top's tree and each sector's tree in
series. It is the check of hold across the boundary and of the flat skew that
the Specification asks for (sections Clocking plan and Hold across boundaries).

What is timed
-------------

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAM
     - parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum RC
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum RC

Both modes, ``func`` and ``shift``, are timed at both corners, each with the
top's own constraints as they stand, so the uncertainty (0.225 ns setup,
0.05 ns hold) and the 5% early and late derates on cells and nets are those of
sign-off. The SRAMs are timed by their Liberty views.

* Each level's netlist and parasitics are taken from the latest sign-off run
  whose layout is the level's current routed DEF. Such a run extracts the
  layout once and scales it to each corner's RC.
* Where no such run exists, the layout flow's own netlist and extraction are
  used. That extraction is nominal, so both corners then get the same wires.
  The report names the source of every file.
* The port budgets still count from the mean clock arrival at the registers,
  which now covers the registers of all five blocks.

Every driver that has loads must have parasitics, or the run stops. The only
drivers without them are the SRAMs' port A read data and a few unused AHB
inputs, none of which has a load.

Boundary paths
~~~~~~~~~~~~~~

For each group, the worst setup and hold path is reported for every sector.

.. list-table::
   :header-rows: 1

   * - group
     - paths
   * - ``window_broadcast``
     - broadcast registers to the sector's window inputs (``win_*``)
   * - ``list_read_request``, ``list_read_data``
     - list reads into the sector (``rd_valid``, ``rd_slot``, ``rd_beat``) and
       their data back to the top (``rd_data*``)
   * - ``close_report``, ``merge_front``, ``link_events``, ``configuration``
     - ``close_*``, ``front_*``, ``evt_*`` to the top and ``cfg_*`` from it
   * - ``hit_input``, ``hit_ready``
     - hit links between the chip pins and the sector
   * - ``reset_and_test``, ``scan_out``
     - ``core_rst_n``, ``scan_en``, ``test_mode`` and the sectors' scan chains
   * - ``store_read``, ``track_buffer_read``
     - reads of the sector's photon store and of the top's track buffer, which
       feed the list data and the window broadcast one register later

Clock report
~~~~~~~~~~~~

The functional sessions also record the ``core_clk`` arrival at every
rising-edge flop and every SRAM clock pin (``A_CLK`` and ``B_CLK``) of every
level, early and late, from the rising edge at the clock port. All figures
below use the late arrival with its 5% derate.

* The insertion delay is the latest arrival, at most 5.1 ns at the slow corner.
* The flat skew is the latest less the earliest arrival over all flops and
  SRAM pins, at most 0.8 ns at the slow corner.
* A hold buffer is an instance named ``holdN``, the name that hold repair
  gives its buffers, or any ``sg13g2_dlygate*`` cell, since delay cells are
  kept from every other step. Its share is taken of the level's standard-cell
  area, without the SRAMs and without fill. The limits are 8% in a sector and
  10% at the top.

Running it
----------

``make flat-timing`` runs the four sessions (about 5 s each on four threads)
and judges setup and hold in each. ``make clock-report`` judges the clock and
hold-buffer limits. Both print their report, end on a line that gives PASS or
FAIL for each limit, and exit 1 when a limit is missed and 2 when an input is
missing, empty or cannot be read. ``make flat-bad`` feeds the clock report an
even tree (every pin at 2 ns), which must pass the skew, the same tree with
``u_sector2`` 1 ns late, which must fail it, a missing file and a line that
cannot be read.

Everything is written to ``build/flat``: for each session, its summary, the
worst paths, the boundary paths and the parasitic annotation, and for the
functional sessions the arrival of every clock pin (``clock_arrivals.tsv``)
and the cell areas by level.

Results
-------

The figures below come from the routed layouts of both levels, each with the
parasitics of its latest sign-off run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - func
     - slow
     - -1.205 (18 endpoints)
     - -20.911
     - 0.229
   * - func
     - fast
     - -0.637 (18 endpoints)
     - -11.115
     - 0.062
   * - shift
     - slow
     - 6.182
     - 0
     - 0.229
   * - shift
     - fast
     - 7.017
     - 0
     - 0.062

Every failing endpoint is ``ahb_rdata`` or ``ahb_resp``, reached through
logic alone from the ``ahb_resetn`` pin, which leaves 10 ns in and 10 ns out of
the 20 ns period nothing for the path itself. The path comes from the register
port's address-phase flag being reset by the pin, which the RTL has since taken
back, and the routed top still holds it. The top's own sign-off reports the
same miss (-1.164 ns). No path that crosses a level fails.

.. list-table::
   :header-rows: 1

   * - boundary group
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - ``window_broadcast``
     - 4.281
     - 0.786
     - 0.214
   * - ``list_read_request``
     - 4.866
     - 0.637
     - 0.236
   * - ``list_read_data``
     - 4.666
     - 0.465
     - 0.158
   * - ``close_report``
     - 4.078
     - 0.470
     - 0.153
   * - ``merge_front``
     - 2.977
     - 1.018
     - 0.387
   * - ``configuration``
     - 3.034
     - 0.700
     - 0.257
   * - ``link_events``
     - 4.910
     - 0.568
     - 0.183
   * - ``hit_input``
     - 1.919
     - 0.311
     - 0.086
   * - ``hit_ready``
     - 2.895
     - 0.620
     - 0.212
   * - ``reset_and_test``
     - 1.475
     - 0.486
     - 0.153
   * - ``scan_out``
     - 1.315
     - 0.987
     - 0.258
   * - ``store_read``
     - 1.233
     - 4.516
     - 1.577
   * - ``track_buffer_read``
     - 0.913
     - 4.387
     - 1.507

Flop-to-flop boundary paths keep at least 0.153 ns of hold at the fast corner,
where the plan had allowed for -0.09 ns.

.. list-table::
   :header-rows: 1

   * - clock figure
     - slow
     - fast
     - limit
   * - insertion delay
     - 2.501 ns
     - 1.130 ns
     - 5.1 ns at slow
   * - flat skew
     - 0.911 ns
     - 0.448 ns
     - 0.8 ns at slow
   * - top flops (5,519)
     - 2.140 to 2.368 ns
     - 0.912 to 1.017 ns
     -
   * - top SRAM pins (20)
     - 1.646 to 1.722 ns
     - 0.694 to 0.733 ns
     -
   * - sector flops, mean of ``u_sector0`` to ``u_sector3``
     - 2.295, 2.229, 2.203, 2.150 ns
     - 0.976, 0.968, 0.957, 0.947 ns
     -
   * - sector flops, spread within a sector
     - 0.297 ns
     - 0.200 ns
     -
   * - sector SRAM pins ahead of their flops' mean
     - 0.559 ns
     - 0.263 ns
     -

The flat skew misses its limit by 0.11 ns. The earliest pin is a ``B_CLK`` of
``u_sector3`` (1.590 ns) and the latest a flop of ``u_sector0`` (2.501 ns). The
sector pins still step down the trunk, by 0.145 ns from ``u_sector0`` to
``u_sector3``, and the SRAMs of both levels sit 0.56 to 0.58 ns ahead of their
flops against the planned 0.5 ns. Aligning the four sector pins on
``u_sector0`` would leave 0.855 ns, with the top's SRAM pins then the earliest.

.. list-table::
   :header-rows: 1

   * - level
     - cell area
     - hold buffers
     - share
     - limit
   * - top
     - 619,117 um2
     - 4,491 um2 (478 ``holdN``, 27 other delay cells)
     - 0.73%
     - 10%
   * - each sector
     - 302,832 um2
     - 6,354 um2 (296 ``holdN``, 233 other delay cells)
     - 2.10%
     - 8%

Of the sector's other delay cells, 227 are input port buffers and 6 are repair
buffers, which became delay cells once those were allowed after the clock
tree.

Notes
-----

* The same scripts run in OpenSTA. At ``func`` and the slow corner it took 84 s
  against 5 s and gave the same hold WNS and clock arrivals within 1.2 ps. On
  flop-to-flop boundary paths the router's timer reads up to 7 ps more hold
  slack and up to 27 ps less setup slack. OpenSTA's setup WNS is -1.164 ns, as
  at sign-off: on a path between two ports the router's timer derates the
  capture clock at the reference register early and gives no common-path credit
  back, which costs 0.041 ns. Paths to and from ports differ by up to 0.18 ns,
  because ``at_mean_arrival`` picks its reference register by different rules in
  the two timers.
* Coupling capacitance is counted to ground, so crosstalk is not checked.
* The typical corner and the ``ahb_clk`` tree are not in the clock report.
