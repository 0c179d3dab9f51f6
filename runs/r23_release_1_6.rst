r23: release 1.6, area recovery
===============================

Release 1.6 is a base-layer revision of release 1.5 that takes back area: the
sector starts at 65% utilization at the floorplan instead of the
requirements' 52%, and the top's outline follows the narrower sector. The
function, ports, height, sector pitch, hit-pin heights, partitions, SRAMs,
layers and grid are 1.5's, and ``ID`` reads 0x7A50_0106. The release's own
goals are a sector die of at most 745,000 um2 and a bounding box of the top of
at most 6,850,000 um2, in the four sign-off configurations.

Both goals are met: the sector's die is 744,753 um2 (1.5: 919,153 um2, 19.0%
less) and the top's bounding box 6,837,488 um2 (1.5: 7,585,057 um2, 9.9%
less). The sectors are signed off at both grades, and the tops are open only
on the six density rows of release 1.4's ``tool:`` reason.

The run
-------

* ``git clone`` of ``2fa8d21`` into an empty folder, ``build/`` a link to an
  empty folder. No CI or other job ran beside any sign-off run of this
  record.
* ``make signoff THREADS=8 SIGNOFF_RECORD=--record``: exit 0 in 50 min 59 s,
  with no stop and no edit. It built both levels from synthesis to filled
  GDS, signed off all four configurations (the two grades of a level side by
  side), ran the own checks at both periods, the reset-noise check with its
  bad inputs, the hand-off and its read-back at three corners.
* ``make release THREADS=8`` on that build: 28 min 48 s; it exits 2, since
  the tops' bars fail on the density rows below.
* ``make power-idle THREADS=8``: it stopped first, since the top's idle
  configurations still gave release 1.5's sector figures; with 1.6's four
  sector figures written there (the sector's own runs of the idle
  configurations, commit ``f0b611d``), it passed in 5 min 37 s.
* ``make antenna-strict``: 31 rules, no marker on the sector's or the top's
  GDS (16 min 23 s).
* ``make study``, ``make paths-final`` and ``make power-study`` on that build,
  and ``make study`` on run r22's build for release 1.5.

The four scripts that read ``ID`` (``latency``, ``resets_1``, ``resets_2``,
``workload``) were written again by the locked generator from the model.
Their diff against ``54007a5`` changes 19 lines, each only in the ``ID``
value (0x7a500105 to 0x7a500106); no other bench file, case or generator
differs. Every design description keeps its twelve runs.

Wall time of each sign-off bench (12 runs, the simulator's own figures), with
the two grades of a level side by side: sector 14.8 s at 6.66 ns and 14.6 s
at 7.52 ns, top 18.1 s and 15.6 s, all under the 30 s at which a release
build would run the grades one after the other (``make signoff
SIGNOFF_SERIAL=1``). Run r22's were 32.4 s and 31.7 s with CI alongside.

The layouts of this run equal those of the working build on which the
release was closed (``cmp`` of the floorplan, placement, tree, global-route
and final DEFs of both levels, and the top's ECO DEF), so the trials below
were made on the same flow up to the changes named with them.

Study before the change
-----------------------

``make study`` (``scripts/study.py``) read release 1.5's routed layouts from
run r22's build. Its tables are in ``r23_study_release_1_5.rst``, written by
that command. In short:

* Sector: the rows are 74.1% of the core and the cells fill 49.6% of them.
  The densest region is the 120 um channel between the two SRAMs (61.3%),
  with the bands of about 118 um above and below the SRAM stack at 37.7% and
  50.1%. Of the flow's overflow count (446 tracks on 70 gcell edges), 414
  tracks on 40 edges lie on Metal2 in the 10 um east margin beside the SRAMs'
  east edge and 28 in the channel. The router's own report held 92 gcell edges
  over the adjusted capacity, all with free tracks. One endpoint lay within
  0.5 ns of 6.66 ns: ``scan_in[3]`` into a window register, +0.311 ns, over
  3,599 um of wire.
* Top: the cells fill 42.0% of the rows; the SRAM pin channels are densest
  (63.3%, 50 um bins up to 95.5%). The router's report held 348 gcell edges
  over the adjusted capacity, and the flow's count by region put 284 of 327
  in the SRAM column and its pin channels. 111 endpoints lay within 0.5 ns,
  107 of them from ``pho_ready`` into the output buffer (worst +0.294 ns).

So the sector's empty area was spread over every region, and its routing
pressure sat at the SRAMs' east edge and in the channel, not in the logic.
The top had room in every strip but the SRAM pin channels, and none of its
strips needed a trim for the goal.

Sector
------

The flow sizes the sector by ``core_width``, not by ``utilization``, so the
width was derived from the goal: the die is 672.84 um tall, 745,000 um2
allows 1,107.24 um, and 2,264 sites of 0.48 um give a core of 1,086.72 um (a
die of 744,753 um2; 2,265 sites give 745,076 um2). The cells with their scan
twins (266,610 um2) and the SRAMs (192,533 um2) fill 65.0% of that core, the
figure that ``utilization`` now states. The placement density went from 0.62
to 0.70, against an average of 0.60 after scan stitching.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

Each trial ran the sector from the floorplan to detailed routing in the
working build (about a minute); figures are the flow's own reports at the
slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - core 1,086.72 um, density 0.70, 1.5's SRAM stack (in the middle of
       the east edge, 120 um channel)
     - router: 228 edges over the adjusted capacity (1.5: 92); global-route
       setup -0.110 ns; after routing +0.069 ns, registers 1.438 to 1.745 ns
       (0.31 ns, against 0.15 ns out of the tree), SRAM clock pins 1.148 and
       1.264 ns; one SRAM clock buffer sat 1,217 um of wire from its pins
       (0.297 ns of slew), another 697 um
   * - 2
     - SRAM clock reach 300 um
     - the buffers took taps beyond the SRAMs' far edges, 957 and 1,044 um of
       wire round the macros, slew 0.23 ns, both SRAMs 0.15 ns early
   * - 3
     - no tap behind a macro, reach 300 um
     - slews 0.05 ns, but the taps within reach were 0.22 ns late and 0.26 ns
       early; fast-corner hold -0.011 ns after routing
   * - 4
     - reach 500 um
     - SRAMs at 1.187 to 1.191 ns against 1.232 ns, routed setup +0.172 ns,
       registers still over 0.31 ns
   * - 5
     - a placement blockage of at most 40% over the channel
     - global routing failed: the cells moved into the north band, and 877
       nets had to cross its edge over 466 tracks
   * - 6
     - the tree's skew bound from 0.15 to 0.10 ns
     - no change: the tree builder held 135 ps either way
   * - 7
     - gate roots (below), with the stack
     - global-route setup -1.256 ns (a 0.48 pF net of ``u_close`` round the
       SRAMs), routed -0.290 ns on the matcher
   * - 8
     - density 0.76, 0.65, and routability-driven placement at 0.70
     - global-route setup -0.885, -0.376 and -1.777 ns, behind nets of up
       to 0.39 pF and slews up to 2.8 ns; 0.65 also broke fast hold at
       global route
   * - 9
     - the SRAMs in the core's south-east and north-east corners, every east
       port between them, with the changes of trials 3, 4 and 7
     - no edge over the adjusted capacity, global-route setup -0.028 ns,
       routed +0.372 ns, registers 1.113 to 1.278 ns, SRAM clock pins 0.904
       to 0.935 ns, cell area 317,549 um2

Trials 1 to 8 point at one cause. At 65% the bands above and below the
centred stack were filled with logic whose nets had to run along them or round
the SRAMs, and only Metal5 crosses an SRAM. The latest registers after
routing sat in the congested channel, one leaf clock net had sinks on both
sides of the south SRAM (1,933 um of wire), and the setup misses at global
route sat behind nets of 0.35 to 0.48 pF, about two millimetres of wire or
more in a sector 1.1 mm wide.
With the SRAMs in the corners the rows west of them run the full height, the
logic at the SRAM pins has the 373.33 um between the pin edges beside the east
ports, and no band is left. ``sram_channel`` now states that distance, and the
floorplan check holds it.

Trial 9 and a pin fix became the release. Two faults of the working build were
mended on the way: ``rd_data_valid`` was placed twice (by name and by the
``rd_data`` pattern), which left an empty slot, and the flow's overflow count
had read a congestion report left by an earlier run when the last global
route had no edge over capacity (the router writes none then), so global
routing now removes the old report first.

Study after the change
----------------------

``make study`` on this build wrote ``r23_study_release_1_6.rst``, the same
tables as before the change. The region names are the study's: in the new
sector its "SRAM channel" is the whole 373.33 um between the SRAMs' pin
edges, and the bands are gone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - sector: rows in the core, cells in the rows
     - 74.1%, 49.6%
     - 69.9%, 64.3%
   * - sector: density by region
     - west logic 49.9%, bands 37.7% and 50.1%, channel 61.3%
     - west logic 58.4%, between the SRAMs 70.1%
   * - sector: gcell edges over the adjusted capacity, router's report
     - 92 (all with free tracks)
     - 0
   * - sector: the flow's count by region
     - 446 tracks on 70 edges: 40 on Metal2 in the east margin, 26 in the
       channel, 4 at the SRAMs
     - none
   * - sector: endpoints within 0.5 ns of 6.66 ns
     - 1: ``scan_in[3]`` into a window register, +0.311 ns, 3,599 um
     - 3: ``cfg_link_enable[4]`` into the configuration gate, +0.302 ns,
       805 um; two merge-tree to matcher paths, +0.344 ns, 726 um
   * - top: cells in the rows; central channel, east strip, SRAM pin
       channels
     - 42.0%; 51.7%, 58.4%, 63.3%
     - 39.9%; 49.4%, 51.8%, 57.2%
   * - top: gcell edges over the adjusted capacity, router's report
     - 348 (369 tracks), all with free tracks
     - 327 (394 tracks), all with free tracks
   * - top: the flow's count by region (congestion report as it stands)
     - 327 edges: SRAM column 178, pin channels 106, central channel 33,
       east strip 5, others 5
     - 318 edges: central channel 179, pin channels 61, SRAM column 42,
       east strip 36
   * - top: endpoints within 0.5 ns of 6.66 ns
     - 111, 107 of them from ``pho_ready`` into the output buffer
       (+0.294 ns)
     - 3: two track-buffer reads (+0.470 ns) and a sector's scan output
       (+0.476 ns, 2,904 um)

In the sector the routing pressure is gone with the bands and the east
margin's jog round the stack. At the top the edges over the adjusted capacity
moved from the SRAM column into the central channel: every sector's east pins
now stand within the 363 um between its SRAMs, so the channel's wires turn
north and south into fewer tracks (Metal2 peaks at 2.33 times its adjusted
capacity there, 110 edges over it). The router kept free tracks on every
edge, detailed routing and sign-off's ``routing`` check are clean, and the
top's setup rose from +0.313 to +0.470 ns, so no strip was changed; the
central channel's width is the place for relief if a later release adds
wires there.

Top
---

The top's outline is derived from the new abstract, with every strip and
channel as in 1.5: die box 2,370.72 um by 2,884.14 um, a notch of 790.56 um by
963.90 um (1.5: 876.96 um by 963.90 um) that stays clear of the east strip,
and the SRAM column under it. The L's core is 5,853,472 um2 and 75.7% full at
the floorplan. The track-input pins follow the notch's inner corner.

Two checks failed in the working build and were mended:

* ``make density-windows``: the kit's 800 um windows anchored at the die's
  east edge now start 9.44 um west of the notch (2,370.72 - 800 against
  1,580.16 um), so two M1Fil.h windows held only a strip of 7,552 um2 inside
  the L, at 21.9% Metal1. Only fill holds Metal1 there, so the top's Metal1
  fill now takes the least space that the deck allows (``flow/top/fill.mk``):
  60.7% in that strip, and a sign-off ``drc`` run of the top showed the same
  six open rows and no other.
* ``make reset-noise`` stopped on the sector, since no reset net of the
  narrower sector spans the long rule's 300 um, and the check took a rule
  with no net for an unread layout. It now reports such a rule and stops only
  when no net is under any rule, a case that its bad inputs now include.

Clocks
------

The trees behind clock gates now take the smallest root that keeps the slew
at the root's loads within 0.12 ns and the tree's registers inside the window
of their clock's registers (design review R66): 40 of the sector's 46 gate
trees with a root buffer and 145 of the top's 175 came down from buf_16
(``flow/common/gate_roots.tcl``). ``make power-study`` on this build and on
run r20's gives:

.. list-table::
   :header-rows: 1

   * - clock tree, workload at 6.66 ns, typical corner
     - 1.5 (run r20)
     - 1.6 (run r23)
   * - sector: input capacitance of the gates' loads
     - 0.97 pF
     - 0.50 pF
   * - sector: buf_16 cells below the gates
     - 72 of 523
     - 21 of 458
   * - sector: power below the gates, whole tree
     - 1.428 mW, 3.402 mW
     - 1.359 mW, 3.129 mW
   * - top: input capacitance of the gates' loads
     - 2.98 pF
     - 1.38 pF
   * - top: power of the gates, whole tree
     - 0.523 mW, 8.054 mW (1,336 cells)
     - 0.497 mW, 8.428 mW (1,473 cells)

The floorplan changed with the roots, so the differences are not the roots'
alone. The skew held: the flat clock report at the slow corner reads

::

   slow    top        flop   5520  2.300  2.443  2.542  0.243
   slow    u_sector0  flop   2746  2.388  2.485  2.556  0.167
   slow    u_sector1  flop   2746  2.395  2.492  2.563  0.167
   slow    u_sector2  flop   2746  2.382  2.479  2.550  0.167
   slow    u_sector3  flop   2746  2.378  2.475  2.545  0.167
   pass  insertion delay 2.563 ns, limit 5.1 at slow
   pass  flat skew 0.527 ns, limit 0.8 at slow
   pass  flat skew aim 0.527 ns, aim 0.70 at slow

The sector's own tree is shorter than 1.5's (register mean 1.304 ns from its
clock port in the flow, against 1.457 ns), and the top's tree reaches the
sector pins later to match. Each sector's register mean now lies 0.032 to
0.049 ns after the top's (2.443 ns), inside the plan's window of 0.05 ns; in
1.5 ``u_sector0`` lay 0.076 ns before it. The SRAM clock pins lead the
registers' mean by 0.30 ns in the sector and 0.38 ns at the top, as planned.
Cross-boundary hold at the window broadcast and the list reads is in the flat
timing: +0.070 ns at the fast corner (1.5: +0.065 ns), +0.185 ns at the slow.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 at 6.66 ns
     - 1.6 at 6.66 ns
     - 1.5 at 7.52 ns
     - 1.6 at 7.52 ns
   * - sector die, top bounding box (um2)
     - 919,153; 7,585,057
     - 744,753; 6,837,488
     - the same
     - the same
   * - sector utilization at the floorplan, after routing
     - 52.5%, 58.8%
     - 65.0%, 71.8%
     - the same
     - the same
   * - top's L: core, utilization at the floorplan, after routing
     - 6,506,003 um2, 78.9%, 81.4%
     - 5,853,472 um2, 75.7%, 78.4%
     - the same
     - the same
   * - standard-cell area, sector and top (um2)
     - 321,708; 656,961
     - 314,766; 649,230
     - the same
     - the same
   * - setup: sector, top, flat (ns)
     - +0.322, +0.313, +0.331
     - +0.293, +0.470, +0.345
     - +1.182, +1.173, +1.191
     - +1.153, +1.330, +1.205
   * - hold: sector, top, flat fast corner (ns)
     - +0.087, +0.085, +0.065
     - +0.075, +0.079, +0.070
     - the same
     - the same
   * - with fill grounded: setup, hold (ns)
     - +0.158, +0.062
     - +0.163, +0.073
     - +1.018, +0.062
     - +1.023, +0.073
   * - insertion delay, flat skew slow and fast (ns)
     - 2.706, 0.575, 0.270
     - 2.563, 0.527, 0.235
     - one tree
     - one tree
   * - hold buffers, sector and top
     - 2.32%, 1.10%
     - 1.82%, 1.08%
     - one layout
     - one layout
   * - static IR drop, sector, top, together
     - 0.067%, 0.096%, 0.163%
     - 0.057%, 0.116%, 0.172%
     - 
     - 
   * - power on the workload, chip and a sector (mW)
     - 73.60, 11.52
     - 72.55, 11.20
     - 66.92, 10.44
     - 65.96, 10.15
   * - routed wire, sector and top (um)
     - 1,083,800; 3,404,200
     - 883,110; 3,296,400
     - the same
     - the same
   * - cells, buffers and ties aside, sector and top
     - 12,326; 17,955
     - 12,326; 18,007
     - the same
     - the same
   * - gcell edges over the adjusted capacity, router's report, sector and top
     - 92, 348
     - 0, 327
     - one layout
     - one layout

The sector gave 29 ps of setup at 6.66 ns for its area. Its worst path is now
the configuration input ``cfg_link_enable[4]`` into the configuration clock
gate's enable (+0.293 ns), 805 um of wire from the east edge, where the
configuration ports now stand between the SRAMs; in 1.5 it was a scan input
into a window register (+0.322 ns, 3,599 um). The next are two merge-tree to
matcher paths (+0.345 ns). The top gained 157 ps, and the flat timing 14 ps.

Sign-off
--------

::

   SIGNOFF PASS tas_sector_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The goals pass in all four: ``die_area_um2`` at 744,753 um2 for the sectors
(at most 745,000, and the limits' 919,200) and 6,837,488 um2 for the tops'
bounding box (at most 6,850,000, and 7,585,100), and ``power_mw`` at
72.547 mW against at most 80.4 in ``tas_top_150``. The tops' ``drc`` is open
on AFil.g2 and M1Fil.h to M5Fil.h alone, the six rows in ``signoff/pending``
with the ``tool:`` reason of release 1.4, tried again with sign-off version
1.6d: the deck flags 5 or 6 windows of each rule that reach into the notch,
and ``make density-windows`` holds all 33 flagged windows to their limits
inside the L. Every other check passes, ``levels`` included, since both
sectors pass.

Release bars (``make release``):

::

   SIGNOFF PASS tas_sector_150: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tas_sector: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL tas_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL tas_top_150 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The tops' bars fail on the same six density rows alone, since a release bar
takes no pending row; ``record`` passes 20 of 20 against the figures that
``make signoff`` wrote.

Mutants were drawn again on 1.6's RTL by every run: 30 of 30 and 20 of 20 at
both levels and grades, none surviving. Coverage: sector 100% of lines and
98.6% of branches, top 99.8% and 99.5%. Gate-level simulation passes 24 of
24 in each run. The own checks pass at both periods (``r23_signoff_excerpt.txt``):
flat timing, the clock report, fill timing, the density windows, scan shift
through 4 and 21 chains, the four-state reset, the IR split, the reset-noise
check at half the bar (sector worst 0.28 of the bar, top 0.20) with every bad
input, the floorplan checks (``make floorplan-check`` on this build, and with their
bad inputs in CI), and the hand-off read back at three corners. The worst paths at 6.66 ns by class are in
``r23_worst_paths_excerpt.txt``, the flat clock report in
``r23_clock_report_excerpt.txt``.

Idle power (typical corner, reported only):

.. list-table::
   :header-rows: 1

   * - state, period
     - sector 1.5
     - sector 1.6
     - chip 1.5
     - chip 1.6
   * - links live, 6.66 ns
     - 3.851 mW
     - 3.654 mW
     - 25.74 mW
     - 25.50 mW
   * - links live, 7.52 ns
     - 3.416 mW
     - 3.241 mW
     - 22.89 mW
     - 22.68 mW
   * - every link silent, 6.66 ns
     - 3.237 mW
     - 3.042 mW
     - 23.28 mW
     - 23.04 mW
   * - every link silent, 7.52 ns
     - 2.868 mW
     - 2.695 mW
     - 20.68 mW
     - 20.47 mW

Release 1.5's figures are run r22's.

Not run and open
----------------

* The tops stay open on the six density rows (``tool:``), so no release holds
  the top signed off, and their release bars fail on these rows alone.
* The sector gave 29 ps of setup at 6.66 ns for its area (above); the top
  gained 157 ps.
* At the top the edges over the adjusted capacity moved into the central
  channel (study after the change). The top's ``grt.txt`` counts them before
  the clock balance routes its buffers and writes the congestion report
  again, so its figure (223 tracks on 414 edges) differs from the file as it
  stands (318 edges) and from the router's own last count (327).
* The gate roots' saving is not separated from the floorplan's: no layout of
  1.6 with buf_16 roots was signed off.
* Carried: the SRAM cycle time at 6.66 ns (design review R44), the grounded
  fill model, the noise check's blind spots, and the core copy of
  ``LINK_TIMEOUT``'s reset value, visible at no port.
