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

The report is also a hand-off file. After the figures and groups it lists
every clock pin with its early and late arrival at both corners, and it stops
when a pin is missing at one corner. ``make clock-report`` prints the report
without that list, which is in ``build/flat/clock_report.txt``.

Running it
----------

``make flat-timing`` runs the four sessions (about 5 s each on four threads)
and judges setup and hold in each. ``make clock-report`` judges the clock and
hold-buffer limits. Both print their report, end on a line that gives PASS or
FAIL for each limit, and exit 1 when a limit is missed and 2 when an input is
missing, empty or cannot be read. ``make flat-bad`` feeds the clock report an
even tree (every pin at 2 ns), which must pass the skew, the same tree with
``u_sector2`` 1 ns late, which must fail it, a missing file, a line that
cannot be read and a fast-corner list without its last pin.

Everything is written to ``build/flat``: for each session, its summary, the
worst paths, the boundary paths and the parasitic annotation, and for the
functional sessions the arrival of every clock pin (``clock_arrivals.tsv``)
and the cell areas by level.

Results
-------

The figures below come from run r08: the routed sector of r04 and the top
after its ECO, each with the parasitics of its own whole sign-off run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - failing endpoints
   * - func
     - slow
     - +0.438
     - +0.105
     - none
   * - func
     - fast
     - +2.255
     - +0.021
     - none
   * - shift
     - slow
     - +5.883
     - +0.105
     - none
   * - shift
     - fast
     - +6.914
     - +0.021
     - none

The worst setup path runs from the ``pho_ready`` port into the clock gate of
the first output queue, and the worst hold path from a track-input register
into a track-buffer SRAM's data pin, both inside the top. The top's own
sign-off run on the same layout gives +0.437 ns and +0.021 ns.

.. list-table::
   :header-rows: 1

   * - boundary group
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - ``window_broadcast``
     - 4.034
     - 0.859
     - 0.252
   * - ``list_read_request``
     - 4.754
     - 0.638
     - 0.237
   * - ``list_read_data``
     - 4.757
     - 0.546
     - 0.194
   * - ``close_report``
     - 3.882
     - 0.627
     - 0.210
   * - ``merge_front``
     - 3.340
     - 1.087
     - 0.405
   * - ``configuration``
     - 3.350
     - 0.692
     - 0.242
   * - ``link_events``
     - 4.122
     - 0.595
     - 0.194
   * - ``hit_input``
     - 1.881
     - 0.334
     - 0.076
   * - ``hit_ready``
     - 2.852
     - 0.575
     - 0.189
   * - ``reset_and_test``
     - 1.081
     - 0.543
     - 0.171
   * - ``scan_out``
     - 1.019
     - 0.929
     - 0.251
   * - ``store_read``
     - 1.233
     - 4.516
     - 1.577
   * - ``track_buffer_read``
     - 0.900
     - 4.387
     - 1.534

Flop-to-flop boundary paths keep at least 0.171 ns of hold at the fast
corner, where the plan had allowed for -0.09 ns. The hit inputs, which run
from the chip's pins through the west strip into a sector, keep 0.076 ns.

.. list-table::
   :header-rows: 1

   * - clock figure
     - slow
     - fast
     - limit
   * - insertion delay
     - 2.775 ns
     - 1.259 ns
     - 5.1 ns at slow
   * - flat skew
     - 0.780 ns
     - 0.436 ns
     - 0.8 ns at slow
   * - top flops (5,519)
     - 2.379 to 2.710 ns, mean 2.561 ns
     - 1.007 to 1.137 ns
     -
   * - top SRAM pins (20)
     - 2.003 to 2.095 ns
     - 0.835 to 0.894 ns
     -
   * - sector flops, mean of ``u_sector0`` to ``u_sector3``
     - 2.569, 2.561, 2.555, 2.560 ns
     - 1.094, 1.088, 1.102, 1.105 ns
     -
   * - sector flops, spread within a sector
     - 0.297 ns
     - 0.200 ns
     -
   * - sector SRAM pins ahead of their flops' mean
     - 0.559 ns
     - 0.263 ns
     -

The earliest pin is a ``B_CLK`` of ``u_sector2`` (1.995 ns) and the latest a
flop of ``u_sector0`` (2.775 ns). Within one sector the SRAM pins and the
latest flop lie 0.766 ns apart, so the four sector pins must stay within
about 30 ps of each other. Before the ECO trimmed them (r07), ``u_sector0``
and ``u_sector1`` arrived 0.06 ns ahead of the other two and the flat skew was
0.820 ns.

.. list-table::
   :header-rows: 1

   * - level
     - cell area
     - hold buffers
     - share
     - limit
   * - top
     - 658,943 um2
     - 5,215 um2 (448 ``holdN``, 57 other delay cells)
     - 0.79%
     - 10%
   * - each sector
     - 302,832 um2
     - 6,354 um2 (296 ``holdN``, 233 other delay cells)
     - 2.10%
     - 8%

Of the sector's other delay cells, 227 are input port buffers and 6 are repair
buffers, which became delay cells once those were allowed after the clock
tree.

Timing with metal fill
----------------------

The GDS of both levels carries metal and active fill, which the GDS step adds
after the DEF is streamed. Sign-off extracts from the DEF, so its slack is that
of the unfilled layout. ``make fill-timing`` times each level alone and the
flat design again with the fill in the parasitics.

* The fill shapes are read from each level's own top cell in its GDS
  (datatype 22 on Metal1 to TopMetal2). Activ and GatPoly fill carry no
  signal and are left out. A sector's fill reaches the flat design through the
  sector's parasitics under each instance path.
* Each shape is added as a special wire of ``VSS`` to the level's routed
  database as read into the extraction session, which writes no database, and
  the layout is extracted with the route stage's rules file.
  We ground the fill on purpose. Floating fill couples a wire to its neighbours
  through two capacitances in series, so grounded fill is the pessimistic
  model, and the real change will be smaller.
* The extraction matches sign-off's own: the same rules (the platform's file is
  the kit's), the kit's cut resistances on the cut layers (20 ohm on Via1 to
  Via4, 4 and 2.2 ohm on TopVia1 and TopVia2, where the platform's RC file
  gives 2 ohm), and a nominal extraction whose capacitance unit is scaled by
  1.12 at the slow corner and 0.88 at the fast one, resistance unscaled.
* Each level is extracted twice, without and with fill, so that the change in
  slack is that of the fill alone.
* Each level is timed with its own sign-off constraints of each mode, at both
  corners, port budgets included. The top alone sees the sectors through
  their timing views, which hold no fill. The flat sessions are those of
  ``make flat-timing``.

The extraction is the router's, not sign-off's. Without fill it gives 4% to 5%
more capacitance per net (median) than sign-off's files of the same layout,
and the same resistance within 1%. The setup slack without fill is therefore a
little below sign-off's (0.615 ns against 0.667 ns in the sector, 0.376 ns
against 0.437 ns at the top, on the layout of the results above). Sign-off
also sets 22 ohm on ``Cont``, which no routed wire uses. Fill of one level
seen from the other (the top's TopMetal2 fill over the sectors) is not
modelled, nor is crosstalk.

.. list-table:: Fill placed (shapes) and the wire capacitance that it adds
   :header-rows: 1

   * - layout
     - level
     - Metal1 to Metal5
     - TopMetal1, TopMetal2
     - wire capacitance, total
     - median per net
   * - current
     - sector
     - 196,797
     - 12,909
     - +15.7%
     - +9.4%
   * - current
     - top
     - 508,148
     - 45,795
     - +11.9%
     - +8.4%
   * - r08
     - sector
     - 195,401
     - 10,933
     - +15.6%
     - +9.3%
   * - r08
     - top
     - 500,185
     - 45,600
     - +11.1%
     - +7.9%

The current layout is the sector and the top after its ECO as filled by the
GDS step now. The r08 layout is that of the results above, filled by the same
step for this check.

.. list-table:: Worst slack in functional mode, without and with fill (ns)
   :header-rows: 1

   * - layout
     - block
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - current
     - sector
     - +0.749 / +0.648
     - +2.206 / +2.183
     - +0.234 / +0.298
     - +0.065 / +0.056
   * - current
     - top
     - +0.028 / **-0.278**
     - +2.163 / +2.107
     - +0.216 / +0.233
     - +0.054 / +0.055
   * - current
     - flat
     - +0.028 / **-0.278**
     - +2.173 / +2.115
     - +0.208 / +0.199
     - +0.053 / +0.048
   * - r08
     - sector
     - +0.615 / +0.462
     - +2.254 / +2.176
     - +0.254 / +0.254
     - +0.065 / +0.086
   * - r08
     - top
     - +0.376 / +0.138
     - +2.247 / +2.166
     - +0.090 / +0.092
     - +0.018 / +0.024
   * - r08
     - flat
     - +0.376 / +0.147
     - +2.242 / +2.157
     - +0.090 / +0.092
     - +0.018 / +0.024

Shift mode keeps at least 5.76 ns of setup with fill, and its hold is that of
functional mode. Fill costs up to 0.32 ns of setup at the slow corner and
0.10 ns at the fast one (both in the sector's shift mode), and moves hold by
less than 0.07 ns either way.

On the current layout the top misses setup with fill at the slow corner, at
18 endpoints (TNS -1.727 ns). The worst path runs from
``u_track_buffer.head_bank[1]`` to ``u_broadcast.gen_sector[3].next[1]``,
through a chain of ``sg13g2_buf_1`` buffers. Its data path grows from 6.65 ns
to 6.93 ns, and the later launch clock (+0.21 ns) is mostly taken back by the
later capture clock (+0.19 ns)::

    -0.277   slack (VIOLATED)

The same path keeps only 0.028 ns without fill. With sign-off's parasitics
``make flat-timing`` gives it +0.167 ns, and its data path is 0.14 ns shorter
there, since it is long and the wire loads of its ``sg13g2_buf_1`` stages
carry the 4% difference between the two extractions. Taking the fill's cost
from this check, the path still misses by about 0.14 ns. On r08 the worst setup with fill is still the ``pho_ready`` port into
the first output queue's clock gate, at +0.138 ns.

``make fill-timing`` takes about 1.5 minutes on four threads. It prints the
fill placed, the slack of every block, mode and corner without and with fill,
and the worst paths, and ends on a PASS or FAIL line. It exits 1 on any
negative slack, and 2 when a GDS, an extraction, a summary or a report is
missing or cannot be read, or a level has no metal fill. ``make fill-bad``
feeds it a cell without fill, a missing GDS, a missing summary, a path without
slack and an empty list of shapes, which must all stop it, and a negative
slack, which must fail it. Everything is written to ``build/fill_timing``.

Notes
-----

* The same scripts run in OpenSTA. On the r05 layout, at ``func`` and the slow
  corner, it took 84 s against 5 s and gave the same hold WNS and clock
  arrivals within 1.2 ps. On flop-to-flop boundary paths the router's timer
  read up to 7 ps more hold slack and up to 27 ps less setup slack. On a path
  between two ports the router's timer derates the capture clock at the
  reference register early and gives no common-path credit back, which cost
  0.041 ns there. Paths to and from ports differed by up to 0.18 ns, because
  ``at_mean_arrival`` picks its reference register by different rules in the
  two timers. This comparison was not repeated on the r08 layout.
* Coupling capacitance is counted to ground, so crosstalk is not checked.
* The typical corner and the ``ahb_clk`` tree are not in the clock report.
