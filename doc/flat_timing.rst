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
``u_sector2`` 1 ns late, which must fail it, the tree with ``u_sector2``
0.75 ns late, which must fail release 1.2's 0.70 ns aim and pass the 0.8 ns
limit, a missing file, a line that
cannot be read and a fast-corner list without its last pin.

Each session takes ``core_clk``'s period from ``CORE_PERIOD``, as the layout
flow does, and records the period that its constraints set. The timing report
names that period in its first line and stops when a session lacks it or the
sessions of one mode disagree. Each grade has its own folder:

.. list-table::
   :header-rows: 1

   * - grade
     - command
     - folders
   * - 150 MHz, the layout's own
     - ``make flat-timing``, ``make fill-timing``
     - ``build/flat``, ``build/fill_timing``
   * - 133 MHz
     - ``make flat-timing CORE_PERIOD=7.52``, and the same for ``fill-timing``
     - ``build/flat_133``, ``build/fill_timing_133``

``make clock-report`` runs at the default period alone, since none of its
figures depends on the period.

The folder holds, for each session, its summary, the worst paths, the
boundary paths and the parasitic annotation, and for the functional sessions
the arrival of every clock pin (``clock_arrivals.tsv``) and the cell areas by
level.

Results
-------

The figures below come from run r13, release 1.2: both levels as ``make
signoff`` rebuilt them from a clean checkout, each with the parasitics of its
own whole sign-off run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - failing endpoints
   * - func
     - slow
     - +0.700
     - +0.248
     - none
   * - func
     - fast
     - +2.370
     - +0.076
     - none
   * - shift
     - slow
     - +5.864
     - +0.248
     - none
   * - shift
     - fast
     - +6.907
     - +0.076
     - none

The top's own sign-off run on the same layout gives +0.673 ns and +0.083 ns.
Release 1.0 (r09) gave +0.451 ns and +0.033 ns flat.

.. list-table::
   :header-rows: 1

   * - boundary group
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - ``window_broadcast``
     - 4.331
     - 0.580
     - 0.182
   * - ``list_read_request``
     - 4.739
     - 0.705
     - 0.247
   * - ``list_read_data``
     - 4.697
     - 0.559
     - 0.203
   * - ``close_report``
     - 3.746
     - 0.618
     - 0.209
   * - ``merge_front``
     - 3.170
     - 0.836
     - 0.300
   * - ``configuration``
     - 3.479
     - 0.623
     - 0.192
   * - ``link_events``
     - 4.296
     - 0.550
     - 0.217
   * - ``hit_input``
     - 1.966
     - 0.354
     - 0.076
   * - ``hit_ready``
     - 2.804
     - 0.618
     - 0.214
   * - ``reset_and_test``
     - 1.172
     - 0.588
     - 0.165
   * - ``scan_out``
     - 1.235
     - 1.068
     - 0.343
   * - ``store_read``
     - 1.050
     - 4.803
     - 1.720
   * - ``track_buffer_read``
     - 0.880
     - 4.547
     - 1.569

Flop-to-flop boundary paths keep at least 0.165 ns of hold at the fast
corner, where the plan had allowed for -0.12 ns. The hit inputs, which run
from the chip's pins through the west strip into a sector, keep 0.076 ns. The
SRAM reads lost 0.07 and 0.10 ns of setup against r09 with the smaller lead
(+1.121 and +0.981 ns there), less than the 0.26 ns and 0.22 ns by which the
lead fell. The paths were not compared one by one between the two layouts.

.. list-table::
   :header-rows: 1

   * - clock figure
     - slow
     - fast
     - limit
   * - insertion delay
     - 2.460 ns
     - 1.044 ns
     - 5.1 ns at slow
   * - flat skew
     - 0.535 ns
     - 0.256 ns
     - 0.8 ns at slow, 0.70 ns aim
   * - top flops (5,520)
     - 2.118 to 2.460 ns, mean 2.252 ns
     - 0.877 to 1.044 ns
     -
   * - top SRAM pins (20)
     - 1.925 to 1.995 ns
     - 0.788 to 0.846 ns
     -
   * - sector flops, mean of ``u_sector0`` to ``u_sector3``
     - 2.216, 2.211, 2.192, 2.204 ns
     - 0.947, 0.944, 0.941, 0.941 ns
     -
   * - sector flops, spread within a sector
     - 0.231 ns
     - 0.089 ns
     -
   * - sector SRAM pins ahead of their flops' mean
     - 0.241 ns
     - 0.086 ns
     -

The earliest pin is a ``B_CLK`` of a top SRAM in ``u_track_buffer``
(1.925 ns) and the latest a top flop of ``u_track_buffer`` (2.460 ns). On r09
the earliest was a top SRAM at 1.805 ns, the latest a sector flop at
2.581 ns, and the flat skew 0.776 ns (document "Clock trees", section Flat
figures).

.. list-table::
   :header-rows: 1

   * - level
     - cell area
     - hold buffers
     - share
     - limit
   * - top
     - 648,552 um2
     - 7,544 um2 (680 ``holdN``, 71 other delay cells)
     - 1.16%
     - 10%
   * - each sector
     - 314,197 um2
     - 6,238 um2 (212 ``holdN``, 260 other delay cells)
     - 1.99%
     - 8%

These are run r13's. Most of the sector's other delay cells are input port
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
* Each shape is added as a special wire of ``VSS``, of shape ``FILLWIRE``, to
  the level's routed database in a layout session, which writes no database.
  We ground the fill on purpose. Floating fill couples a wire to its neighbours
  through two capacitances in series, so grounded fill is the pessimistic
  model, and the real change will be smaller.
* The session writes a DEF of the database and stops unless the DEF carries
  as many ``FILLWIRE`` shapes as were added, and none without fill.
* The DEF is extracted by OpenRCX in a session of OpenROAD, as sign-off and
  every routed stage of the layout flow extract, with the platform's rules
  (which are the kit's) and the kit's cut resistances (20 ohm on Via1 to Via4,
  4 and 2.2 ohm on TopVia1 and TopVia2, where the platform's RC file gives
  2 ohm), at nominal RC. The sessions read copies of the nominal file whose
  capacitance unit is scaled by 1.12 at the slow corner and 0.88 at the fast
  one, resistance unscaled.
* Each level is extracted twice, without and with fill, so that the change in
  slack is that of the fill alone. The report gives the total and median wire
  capacitance of both, and the run stops when the fill adds none.
* Each level is timed with its own sign-off constraints of each mode, at both
  corners, port budgets included. The top alone sees the sectors through
  their timing views, which hold no fill. The flat sessions are those of
  ``make flat-timing``.

Without fill the extraction is sign-off's. On r13 both corner files of both
levels equal sign-off's own line for line apart from the header's date, so the
slack without fill is sign-off's. No ``VSS`` net appears in the SPEF files,
so the fill shows only as more capacitance on the signal nets, counted to
ground. Fill of one level seen from the other (the top's TopMetal2 fill over
the sectors) is not modelled, nor is crosstalk.

Rows marked "router" come from an earlier version of this check, which
extracted with the router's own extractor. Without fill that extractor reads
4% to 5% more capacitance per net (median) than sign-off, and 20% to 25% more
on the top's clock trunk (document "Clock trees").

.. list-table:: Fill placed (shapes) and the wire capacitance that it adds
   :header-rows: 1

   * - layout
     - level
     - Metal1 to Metal5
     - TopMetal1, TopMetal2
     - wire capacitance, total
     - median per net
   * - r13
     - sector
     - 191,520
     - 12,909
     - +14.9%
     - +8.9%
   * - r13
     - top
     - 697,028
     - 70,795
     - +12.3%
     - +13.2%
   * - r09
     - sector
     - 196,797
     - 12,909
     - +15.7%
     - +9.4%
   * - r09
     - top
     - 706,728
     - 70,517
     - 
     - 
   * - r09, before the top's Metal5 fill over blocks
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

The r13 figures are from sign-off's extraction (149.1 pF without fill and
171.4 pF with it in the sector, 490.1 pF and 550.5 pF at the top), the earlier
ones from the router's. Before the r09 rebuild the top was filled without
Metal5 and TopMetal1 over its blocks, and its ECO had no setup margin for the
fill. Those rows are marked. The r08 layout was filled by the same step for
this check. The capacitance that r09's final top fill adds was not tabled.

.. list-table:: Worst slack in functional mode at 7.52 ns, without and with fill (ns)
   :header-rows: 1

   * - layout
     - block
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - r13
     - sector
     - +0.833 / +0.627
     - +2.256 / +2.241
     - +0.183 / +0.196
     - +0.038 / +0.041
   * - r13
     - top
     - +0.673 / +0.476
     - +2.367 / +2.330
     - +0.248 / +0.216
     - +0.083 / +0.080
   * - r13
     - flat
     - +0.700 / +0.524
     - +2.370 / +2.340
     - +0.248 / +0.216
     - +0.076 / +0.080
   * - r13, router
     - sector
     - +0.770 / +0.548
     - +2.260 / +2.249
     - +0.183 / +0.198
     - +0.038 / +0.041
   * - r13, router
     - top
     - +0.591 / +0.409
     - +2.341 / +2.296
     - +0.248 / +0.214
     - +0.087 / +0.079
   * - r13, router
     - flat
     - +0.603 / +0.484
     - +2.354 / +2.313
     - +0.248 / +0.214
     - +0.078 / +0.079
   * - r09, router
     - sector
     - +0.749 / +0.648
     - +2.206 / +2.183
     - +0.234 / +0.298
     - +0.065 / +0.056
   * - r09, router
     - top
     - +0.339 / +0.067
     - +2.248 / +2.209
     - +0.137 / +0.179
     - +0.040 / +0.053
   * - r09, router
     - flat
     - +0.339 / +0.067
     - +2.258 / +2.219
     - +0.137 / +0.179
     - +0.040 / +0.053
   * - r09, router, before the ECO's setup margin
     - top
     - +0.028 / **-0.278**
     - +2.163 / +2.107
     - +0.216 / +0.233
     - +0.054 / +0.055
   * - r08, router
     - sector
     - +0.615 / +0.462
     - +2.254 / +2.176
     - +0.254 / +0.254
     - +0.065 / +0.086
   * - r08, router
     - top
     - +0.376 / +0.138
     - +2.247 / +2.166
     - +0.090 / +0.092
     - +0.018 / +0.024
   * - r08, router
     - flat
     - +0.376 / +0.147
     - +2.242 / +2.157
     - +0.090 / +0.092
     - +0.018 / +0.024

On r13 at 7.52 ns the timing with fill passes with +0.476 ns of setup and
with +0.041 ns of hold at its worst (``FILL TIMING PASS``). The fill costs
0.205 ns of setup in the sector, 0.198 ns at the top and 0.175 ns flat in
functional mode at the slow corner, up to 0.29 ns in the sector's shift mode,
and moves hold by less than 0.04 ns. The router's extraction had put the cost
at 0.222 ns in the sector and 0.181 ns at the top.

At 6.66 ns the same layouts, which were closed at 7.52 ns, miss setup at the
slow corner already without fill. The sector reads -0.027 ns, the top reads
-0.186 ns and the flat design reads -0.160 ns, and with fill they read
-0.233, -0.384 and -0.336 ns. The fill costs the same at both periods.

On r09 shift mode kept at least 5.76 ns of setup with fill, and its hold is
that of functional mode. On the earlier layouts, with the router's
extraction, the fill cost up to 0.32 ns of setup at the slow corner and
0.10 ns at the fast one (both in the sector's shift mode), and moved hold by
less than 0.07 ns either way.

Before the rebuild's last step the top missed setup with fill at the slow
corner, at 18 endpoints (TNS -1.727 ns). The worst path ran from
``u_track_buffer.head_bank[1]`` to ``u_broadcast.gen_sector[3].next[1]``,
through a chain of ``sg13g2_buf_1`` buffers, and its data path grew from
6.65 ns to 6.93 ns with the fill. The top's ECO now repairs setup to a margin
of 0.45 ns on an extraction with the kit's via resistance, and on r09 the
timing with fill passes with +0.067 ns of setup and +0.053 ns of hold at its
worst (``FILL TIMING PASS``). The fill costs up to 0.27 ns of setup on the top
and moves hold by less than 0.07 ns.

``make fill-timing`` takes about 2 minutes on four threads. It prints the
period, the fill placed, the wire capacitance without and with fill, the
slack of every block, mode and corner without and with fill, and the worst
paths, and ends on a PASS or FAIL line. It exits 1 on any negative slack, and
2 when a GDS, an extraction, a summary, a period or a report is missing or
cannot be read, when a level has no metal fill or its DEF lacks fill shapes,
and when the fill adds no capacitance. ``make fill-bad`` feeds it a cell
without fill, a missing GDS, a missing summary, a summary without the period,
a path without slack and an empty list of shapes, which must all stop it, and
a negative slack, which must fail it. Everything is written to
``build/fill_timing``, or to ``build/fill_timing_133`` at 7.52 ns.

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
